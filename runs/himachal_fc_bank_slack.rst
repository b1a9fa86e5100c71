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
     - -18.7
     - +92.6
     - +1.3
     - +359.7
   * - func
     - SS
     - bank1
     - +21.5
     - +165.7
     - +50.5
     - +241.5
   * - func
     - SS
     - bank2
     - +134.7
     - +132.1
     - +258.3
     - +115.8
   * - func
     - SS
     - bank3
     - +4.9
     - +111.2
     - +65.4
     - +107.9
   * - func
     - SS
     - bank4
     - -15.4
     - +59.4
     - +3.3
     - +379.5
   * - func
     - SS
     - bank5
     - +72.7
     - +157.2
     - +110.3
     - +226.5
   * - func
     - SS
     - bank6
     - +74.0
     - +138.2
     - +241.2
     - +120.3
   * - func
     - SS
     - bank7
     - +3.3
     - +100.6
     - +115.3
     - +117.2
   * - func
     - SS
     - whole design
     - -37.3
     - +13.7
     - 
     - 
   * - func
     - FF
     - bank0
     - +328.1
     - +36.4
     - +357.9
     - +190.4
   * - func
     - FF
     - bank1
     - +399.8
     - +86.4
     - +443.7
     - +109.7
   * - func
     - FF
     - bank2
     - +439.8
     - +76.2
     - +543.2
     - +37.4
   * - func
     - FF
     - bank3
     - +361.4
     - +59.6
     - +424.4
     - +35.5
   * - func
     - FF
     - bank4
     - +328.4
     - +26.4
     - +371.1
     - +186.1
   * - func
     - FF
     - bank5
     - +418.5
     - +85.1
     - +446.6
     - +104.0
   * - func
     - FF
     - bank6
     - +407.8
     - +84.3
     - +536.1
     - +38.9
   * - func
     - FF
     - bank7
     - +331.8
     - +42.7
     - +464.0
     - +37.6
   * - func
     - FF
     - whole design
     - +113.8
     - +1.4
     - 
     - 
   * - shift
     - SS
     - bank0
     - +9092.5
     - +92.6
     - +9112.5
     - +359.7
   * - shift
     - SS
     - bank1
     - +9132.7
     - +165.7
     - +9161.7
     - +241.5
   * - shift
     - SS
     - bank2
     - +9245.9
     - +132.1
     - +9369.5
     - +115.8
   * - shift
     - SS
     - bank3
     - +9116.1
     - +111.2
     - +9176.6
     - +107.9
   * - shift
     - SS
     - bank4
     - +9095.8
     - +59.4
     - +9114.5
     - +379.5
   * - shift
     - SS
     - bank5
     - +9183.9
     - +157.2
     - +9221.5
     - +226.5
   * - shift
     - SS
     - bank6
     - +9185.2
     - +138.2
     - +9352.4
     - +120.3
   * - shift
     - SS
     - bank7
     - +9114.5
     - +100.6
     - +9226.5
     - +117.2
   * - shift
     - SS
     - whole design
     - +499.1
     - +13.7
     - 
     - 
   * - shift
     - FF
     - bank0
     - +9439.3
     - +36.4
     - +9469.1
     - +190.4
   * - shift
     - FF
     - bank1
     - +9511.0
     - +86.4
     - +9554.9
     - +109.7
   * - shift
     - FF
     - bank2
     - +9551.0
     - +76.2
     - +9654.4
     - +37.4
   * - shift
     - FF
     - bank3
     - +9472.6
     - +59.6
     - +9535.6
     - +35.5
   * - shift
     - FF
     - bank4
     - +9439.6
     - +26.4
     - +9482.2
     - +186.1
   * - shift
     - FF
     - bank5
     - +9529.7
     - +85.1
     - +9557.8
     - +104.0
   * - shift
     - FF
     - bank6
     - +9519.0
     - +84.3
     - +9647.3
     - +38.9
   * - shift
     - FF
     - bank7
     - +9443.0
     - +42.7
     - +9575.2
     - +37.6
   * - shift
     - FF
     - whole design
     - +702.3
     - +1.4
     - 
     - 
