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
     - +6.4
     - +174.2
     - +11.9
     - +342.0
   * - func
     - SS
     - bank1
     - +95.6
     - +276.5
     - +123.9
     - +202.9
   * - func
     - SS
     - bank2
     - +93.2
     - +223.8
     - +273.3
     - +108.8
   * - func
     - SS
     - bank3
     - +5.7
     - +200.8
     - +193.4
     - +106.5
   * - func
     - SS
     - bank4
     - +6.3
     - +179.5
     - +14.8
     - +338.0
   * - func
     - SS
     - bank5
     - +97.0
     - +256.8
     - +169.1
     - +214.2
   * - func
     - SS
     - bank6
     - +4.8
     - +245.0
     - +275.8
     - +108.4
   * - func
     - SS
     - bank7
     - +4.9
     - +195.5
     - +223.9
     - +116.0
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
     - +373.9
     - +78.0
     - +378.6
     - +187.0
   * - func
     - FF
     - bank1
     - +454.9
     - +132.3
     - +449.5
     - +106.1
   * - func
     - FF
     - bank2
     - +435.4
     - +117.7
     - +562.0
     - +48.0
   * - func
     - FF
     - bank3
     - +361.2
     - +79.9
     - +445.0
     - +47.5
   * - func
     - FF
     - bank4
     - +371.9
     - +75.1
     - +401.3
     - +194.7
   * - func
     - FF
     - bank5
     - +447.5
     - +133.7
     - +476.9
     - +109.2
   * - func
     - FF
     - bank6
     - +345.2
     - +115.7
     - +571.5
     - +48.1
   * - func
     - FF
     - bank7
     - +352.5
     - +72.5
     - +474.4
     - +53.6
   * - func
     - FF
     - whole design
     - +136.9
     - +7.3
     - 
     - 
   * - shift
     - SS
     - bank0
     - +9117.6
     - +174.2
     - +9123.1
     - +342.0
   * - shift
     - SS
     - bank1
     - +9206.8
     - +276.5
     - +9235.1
     - +202.9
   * - shift
     - SS
     - bank2
     - +9204.4
     - +223.8
     - +9384.5
     - +108.8
   * - shift
     - SS
     - bank3
     - +9116.9
     - +200.8
     - +9304.6
     - +106.5
   * - shift
     - SS
     - bank4
     - +9117.5
     - +179.5
     - +9126.0
     - +338.0
   * - shift
     - SS
     - bank5
     - +9208.2
     - +256.8
     - +9280.3
     - +214.2
   * - shift
     - SS
     - bank6
     - +9116.0
     - +245.0
     - +9387.0
     - +108.4
   * - shift
     - SS
     - bank7
     - +9116.1
     - +195.5
     - +9335.1
     - +116.0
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
     - +9485.1
     - +78.0
     - +9489.8
     - +187.0
   * - shift
     - FF
     - bank1
     - +9566.1
     - +132.3
     - +9560.7
     - +106.1
   * - shift
     - FF
     - bank2
     - +9546.6
     - +117.7
     - +9673.2
     - +48.0
   * - shift
     - FF
     - bank3
     - +9472.4
     - +79.9
     - +9556.2
     - +47.5
   * - shift
     - FF
     - bank4
     - +9483.1
     - +75.1
     - +9512.5
     - +194.7
   * - shift
     - FF
     - bank5
     - +9558.7
     - +133.7
     - +9588.1
     - +109.2
   * - shift
     - FF
     - bank6
     - +9456.4
     - +115.7
     - +9682.7
     - +48.1
   * - shift
     - FF
     - bank7
     - +9463.7
     - +72.5
     - +9585.6
     - +53.6
   * - shift
     - FF
     - whole design
     - +714.4
     - +7.3
     - 
     - 
