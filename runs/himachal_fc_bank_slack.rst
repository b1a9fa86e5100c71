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
     - +44.4
     - +77.9
     - +25.1
     - +345.4
   * - func
     - SS
     - bank1
     - +120.0
     - +142.0
     - +139.7
     - +219.1
   * - func
     - SS
     - bank2
     - +148.0
     - +122.8
     - +224.7
     - +127.9
   * - func
     - SS
     - bank3
     - +52.2
     - +87.9
     - +107.2
     - +124.3
   * - func
     - SS
     - bank4
     - +46.5
     - +77.6
     - +30.9
     - +340.5
   * - func
     - SS
     - bank5
     - +94.0
     - +168.2
     - +142.5
     - +212.7
   * - func
     - SS
     - bank6
     - +106.3
     - +157.2
     - +236.9
     - +120.9
   * - func
     - SS
     - bank7
     - +48.4
     - +87.1
     - +103.9
     - +140.6
   * - func
     - SS
     - whole design
     - +4.2
     - +9.6
     - 
     - 
   * - func
     - FF
     - bank0
     - +395.2
     - +30.5
     - +411.9
     - +169.0
   * - func
     - FF
     - bank1
     - +440.2
     - +73.7
     - +471.2
     - +97.7
   * - func
     - FF
     - bank2
     - +479.3
     - +76.1
     - +558.8
     - +46.5
   * - func
     - FF
     - bank3
     - +399.6
     - +53.6
     - +494.9
     - +46.4
   * - func
     - FF
     - bank4
     - +387.1
     - +30.7
     - +405.8
     - +168.7
   * - func
     - FF
     - bank5
     - +416.6
     - +78.8
     - +489.9
     - +93.2
   * - func
     - FF
     - bank6
     - +480.3
     - +91.9
     - +571.3
     - +47.5
   * - func
     - FF
     - bank7
     - +411.1
     - +50.9
     - +463.6
     - +53.9
   * - func
     - FF
     - whole design
     - +123.5
     - +5.4
     - 
     - 
   * - shift
     - SS
     - bank0
     - +9155.6
     - +77.9
     - +9136.3
     - +345.4
   * - shift
     - SS
     - bank1
     - +9231.1
     - +142.0
     - +9250.9
     - +219.1
   * - shift
     - SS
     - bank2
     - +9259.2
     - +122.8
     - +9335.9
     - +127.9
   * - shift
     - SS
     - bank3
     - +9163.4
     - +87.9
     - +9218.4
     - +124.3
   * - shift
     - SS
     - bank4
     - +9157.7
     - +77.6
     - +9142.1
     - +340.5
   * - shift
     - SS
     - bank5
     - +9205.2
     - +168.2
     - +9253.7
     - +212.7
   * - shift
     - SS
     - bank6
     - +9217.5
     - +157.2
     - +9348.1
     - +120.9
   * - shift
     - SS
     - bank7
     - +9159.6
     - +87.1
     - +9215.1
     - +140.6
   * - shift
     - SS
     - whole design
     - +509.6
     - +9.6
     - 
     - 
   * - shift
     - FF
     - bank0
     - +9506.5
     - +30.5
     - +9523.0
     - +169.0
   * - shift
     - FF
     - bank1
     - +9551.5
     - +73.7
     - +9582.4
     - +97.7
   * - shift
     - FF
     - bank2
     - +9590.5
     - +76.1
     - +9670.0
     - +46.5
   * - shift
     - FF
     - bank3
     - +9510.8
     - +53.6
     - +9606.1
     - +46.4
   * - shift
     - FF
     - bank4
     - +9498.3
     - +30.7
     - +9517.0
     - +168.7
   * - shift
     - FF
     - bank5
     - +9527.8
     - +78.8
     - +9601.1
     - +93.2
   * - shift
     - FF
     - bank6
     - +9591.5
     - +91.9
     - +9682.5
     - +47.5
   * - shift
     - FF
     - bank7
     - +9522.3
     - +50.9
     - +9574.8
     - +53.9
   * - shift
     - FF
     - whole design
     - +710.7
     - +5.4
     - 
     - 
