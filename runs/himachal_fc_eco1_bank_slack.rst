.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - bank
     - request setup (ps)
     - request hold (ps)
     - return setup (ps)
     - return hold (ps)
   * - func
     - SS
     - bank0
     - +6.0
     - +174.2
     - +12.2
     - +341.6
   * - func
     - SS
     - bank1
     - +95.2
     - +276.5
     - +124.2
     - +202.6
   * - func
     - SS
     - bank2
     - +93.4
     - +224.0
     - +273.5
     - +108.6
   * - func
     - SS
     - bank3
     - +6.0
     - +200.8
     - +193.3
     - +106.5
   * - func
     - SS
     - bank4
     - +5.5
     - +179.5
     - +15.2
     - +337.6
   * - func
     - SS
     - bank5
     - +96.7
     - +256.8
     - +169.6
     - +213.8
   * - func
     - SS
     - bank6
     - +5.0
     - +245.2
     - +276.0
     - +108.2
   * - func
     - SS
     - bank7
     - +5.2
     - +195.5
     - +221.7
     - +116.1
   * - func
     - SS
     - whole design
     - +4.3
     - +37.2
     - 
     - 
   * - func
     - FF
     - bank0
     - +373.6
     - +78.0
     - +378.8
     - +186.7
   * - func
     - FF
     - bank1
     - +454.6
     - +132.3
     - +449.7
     - +105.9
   * - func
     - FF
     - bank2
     - +435.5
     - +117.8
     - +562.1
     - +47.8
   * - func
     - FF
     - bank3
     - +361.4
     - +79.9
     - +444.9
     - +47.5
   * - func
     - FF
     - bank4
     - +371.6
     - +75.1
     - +401.6
     - +194.4
   * - func
     - FF
     - bank5
     - +447.3
     - +133.7
     - +477.3
     - +109.0
   * - func
     - FF
     - bank6
     - +345.3
     - +115.9
     - +571.6
     - +47.9
   * - func
     - FF
     - bank7
     - +352.6
     - +72.5
     - +472.4
     - +53.6
   * - func
     - FF
     - whole design
     - +136.6
     - +7.2
     - 
     - 
   * - shift
     - SS
     - bank0
     - +9117.2
     - +174.2
     - +9123.4
     - +341.6
   * - shift
     - SS
     - bank1
     - +9206.4
     - +276.5
     - +9235.4
     - +202.6
   * - shift
     - SS
     - bank2
     - +9204.6
     - +224.0
     - +9384.7
     - +108.6
   * - shift
     - SS
     - bank3
     - +9117.2
     - +200.8
     - +9304.5
     - +106.5
   * - shift
     - SS
     - bank4
     - +9116.8
     - +179.5
     - +9126.4
     - +337.6
   * - shift
     - SS
     - bank5
     - +9207.9
     - +256.8
     - +9280.8
     - +213.8
   * - shift
     - SS
     - bank6
     - +9116.2
     - +245.2
     - +9387.2
     - +108.2
   * - shift
     - SS
     - bank7
     - +9116.4
     - +195.5
     - +9332.9
     - +116.1
   * - shift
     - SS
     - whole design
     - +526.3
     - +37.2
     - 
     - 
   * - shift
     - FF
     - bank0
     - +9484.8
     - +78.0
     - +9490.0
     - +186.7
   * - shift
     - FF
     - bank1
     - +9565.8
     - +132.3
     - +9560.9
     - +105.9
   * - shift
     - FF
     - bank2
     - +9546.7
     - +117.8
     - +9673.3
     - +47.8
   * - shift
     - FF
     - bank3
     - +9472.6
     - +79.9
     - +9556.1
     - +47.5
   * - shift
     - FF
     - bank4
     - +9482.8
     - +75.1
     - +9512.9
     - +194.4
   * - shift
     - FF
     - bank5
     - +9558.5
     - +133.7
     - +9588.5
     - +109.0
   * - shift
     - FF
     - bank6
     - +9456.5
     - +115.9
     - +9682.8
     - +47.9
   * - shift
     - FF
     - bank7
     - +9463.8
     - +72.5
     - +9583.6
     - +53.6
   * - shift
     - FF
     - whole design
     - +714.4
     - +7.2
     - 
     - 
