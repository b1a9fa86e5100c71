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
     - +8.9
     - +180.7
     - +13.8
     - +335.9
   * - func
     - SS
     - bank1
     - +75.0
     - +259.4
     - +122.0
     - +189.9
   * - func
     - SS
     - bank2
     - +124.8
     - +223.2
     - +321.9
     - +107.5
   * - func
     - SS
     - bank3
     - +9.0
     - +187.2
     - +222.7
     - +107.0
   * - func
     - SS
     - bank4
     - +6.3
     - +174.5
     - +16.1
     - +376.2
   * - func
     - SS
     - bank5
     - +54.1
     - +246.0
     - +147.4
     - +223.7
   * - func
     - SS
     - bank6
     - +106.0
     - +214.2
     - +322.1
     - +109.6
   * - func
     - SS
     - bank7
     - +7.7
     - +193.1
     - +176.1
     - +106.7
   * - func
     - SS
     - whole design
     - +6.3
     - +26.7
     - 
     - 
   * - func
     - FF
     - bank0
     - +360.0
     - +78.5
     - +400.9
     - +180.2
   * - func
     - FF
     - bank1
     - +424.2
     - +134.8
     - +470.0
     - +102.7
   * - func
     - FF
     - bank2
     - +455.6
     - +114.5
     - +585.4
     - +50.6
   * - func
     - FF
     - bank3
     - +367.4
     - +90.5
     - +523.5
     - +47.2
   * - func
     - FF
     - bank4
     - +366.6
     - +75.8
     - +392.6
     - +200.6
   * - func
     - FF
     - bank5
     - +423.0
     - +114.0
     - +471.9
     - +114.5
   * - func
     - FF
     - bank6
     - +449.0
     - +111.1
     - +568.2
     - +49.6
   * - func
     - FF
     - bank7
     - +377.8
     - +91.0
     - +494.9
     - +48.6
   * - func
     - FF
     - whole design
     - +138.9
     - +12.3
     - 
     - 
   * - shift
     - SS
     - bank0
     - +9120.1
     - +180.7
     - +9125.0
     - +335.9
   * - shift
     - SS
     - bank1
     - +9186.2
     - +259.4
     - +9233.2
     - +189.9
   * - shift
     - SS
     - bank2
     - +9236.0
     - +223.2
     - +9433.1
     - +107.5
   * - shift
     - SS
     - bank3
     - +9120.2
     - +187.2
     - +9333.9
     - +107.0
   * - shift
     - SS
     - bank4
     - +9117.5
     - +174.5
     - +9127.2
     - +376.2
   * - shift
     - SS
     - bank5
     - +9165.3
     - +246.0
     - +9258.6
     - +223.7
   * - shift
     - SS
     - bank6
     - +9217.2
     - +214.2
     - +9433.3
     - +109.6
   * - shift
     - SS
     - bank7
     - +9118.9
     - +193.1
     - +9287.3
     - +106.7
   * - shift
     - SS
     - whole design
     - +508.8
     - +26.7
     - 
     - 
   * - shift
     - FF
     - bank0
     - +9471.2
     - +78.5
     - +9512.2
     - +180.2
   * - shift
     - FF
     - bank1
     - +9535.4
     - +134.8
     - +9581.2
     - +102.7
   * - shift
     - FF
     - bank2
     - +9566.9
     - +114.5
     - +9696.6
     - +50.6
   * - shift
     - FF
     - bank3
     - +9478.6
     - +90.5
     - +9634.7
     - +47.2
   * - shift
     - FF
     - bank4
     - +9477.8
     - +75.8
     - +9503.8
     - +200.6
   * - shift
     - FF
     - bank5
     - +9534.2
     - +114.0
     - +9583.1
     - +114.5
   * - shift
     - FF
     - bank6
     - +9560.2
     - +111.1
     - +9679.4
     - +49.6
   * - shift
     - FF
     - bank7
     - +9489.0
     - +91.0
     - +9606.1
     - +48.6
   * - shift
     - FF
     - whole design
     - +706.1
     - +12.3
     - 
     - 
