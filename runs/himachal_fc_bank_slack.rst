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
     - -68.5
     - +101.1
     - -91.4
     - +431.5
   * - func
     - SS
     - bank1
     - +31.7
     - +186.4
     - +75.2
     - +270.2
   * - func
     - SS
     - bank2
     - +56.2
     - +165.5
     - +260.9
     - +128.5
   * - func
     - SS
     - bank3
     - -79.2
     - +120.6
     - +8.8
     - +114.0
   * - func
     - SS
     - bank4
     - -40.6
     - +65.3
     - -96.8
     - +433.6
   * - func
     - SS
     - bank5
     - +37.9
     - +184.3
     - +111.0
     - +281.0
   * - func
     - SS
     - bank6
     - +24.4
     - +157.7
     - +249.7
     - +124.3
   * - func
     - SS
     - bank7
     - -62.0
     - +110.0
     - +79.3
     - +131.2
   * - func
     - SS
     - whole design
     - -96.8
     - -5.5
     - 
     - 
   * - func
     - FF
     - bank0
     - +328.0
     - +40.1
     - +352.8
     - +226.3
   * - func
     - FF
     - bank1
     - +388.4
     - +89.0
     - +423.2
     - +126.0
   * - func
     - FF
     - bank2
     - +425.1
     - +87.7
     - +535.1
     - +47.3
   * - func
     - FF
     - bank3
     - +333.4
     - +61.0
     - +384.9
     - +39.4
   * - func
     - FF
     - bank4
     - +305.9
     - +23.8
     - +358.5
     - +223.1
   * - func
     - FF
     - bank5
     - +400.4
     - +86.9
     - +438.6
     - +126.3
   * - func
     - FF
     - bank6
     - +407.7
     - +92.8
     - +523.7
     - +43.5
   * - func
     - FF
     - bank7
     - +336.4
     - +57.5
     - +473.6
     - +47.5
   * - func
     - FF
     - whole design
     - +104.3
     - +0.0
     - 
     - 
   * - shift
     - SS
     - bank0
     - +9042.7
     - +101.1
     - +9019.8
     - +431.5
   * - shift
     - SS
     - bank1
     - +9142.9
     - +186.4
     - +9186.4
     - +270.2
   * - shift
     - SS
     - bank2
     - +9167.5
     - +165.5
     - +9372.1
     - +128.5
   * - shift
     - SS
     - bank3
     - +9032.0
     - +120.6
     - +9120.0
     - +114.0
   * - shift
     - SS
     - bank4
     - +9070.6
     - +65.3
     - +9014.4
     - +433.6
   * - shift
     - SS
     - bank5
     - +9149.0
     - +184.3
     - +9222.2
     - +281.0
   * - shift
     - SS
     - bank6
     - +9135.5
     - +157.7
     - +9360.9
     - +124.3
   * - shift
     - SS
     - bank7
     - +9049.2
     - +110.0
     - +9190.5
     - +131.2
   * - shift
     - SS
     - whole design
     - +509.5
     - -5.5
     - 
     - 
   * - shift
     - FF
     - bank0
     - +9439.2
     - +40.1
     - +9464.0
     - +226.3
   * - shift
     - FF
     - bank1
     - +9499.6
     - +89.0
     - +9534.4
     - +126.0
   * - shift
     - FF
     - bank2
     - +9536.3
     - +87.7
     - +9646.3
     - +47.3
   * - shift
     - FF
     - bank3
     - +9444.6
     - +61.0
     - +9496.1
     - +39.4
   * - shift
     - FF
     - bank4
     - +9417.1
     - +23.8
     - +9469.7
     - +223.1
   * - shift
     - FF
     - bank5
     - +9511.6
     - +86.9
     - +9549.8
     - +126.3
   * - shift
     - FF
     - bank6
     - +9518.9
     - +92.8
     - +9634.9
     - +43.5
   * - shift
     - FF
     - bank7
     - +9447.6
     - +57.5
     - +9584.8
     - +47.5
   * - shift
     - FF
     - whole design
     - +705.6
     - +0.0
     - 
     - 
