.. list-table::
   :header-rows: 1

   * - cell
     - master
     - paths
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - ``u_config.bypass$_SDFFE_PP0P_``
     - SDFHx1_ASAP7_75t_R
     - launch
     - +16.0
     - +103.0
     - +424.6
     - +42.1
   * - ``u_config.bypass$_SDFFE_PP0P_``
     - SDFHx1_ASAP7_75t_R
     - capture
     - +236.0
     - +139.4
     - +543.4
     - +56.8
   * - ``bypass_inverter``
     - INVx2_ASAP7_75t_R
     - through
     - +16.0
     - +239.3
     - +424.6
     - +97.7
   * - ``bypass_load``
     - AO33x2_ASAP7_75t_R
     - through
     - +236.0
     - +139.4
     - +543.4
     - +56.8
   * - ``bypass_hit_gate``
     - OR2x2_ASAP7_75t_R
     - through
     - +16.0
     - +172.0
     - +431.0
     - +79.8
   * - ``bypass_learn_gate``
     - OR2x2_ASAP7_75t_R
     - through
     - +17.2
     - +250.4
     - +424.6
     - +134.4
   * - ``bypass_read_gate``
     - OA21x2_ASAP7_75t_R
     - through
     - +166.1
     - +147.5
     - +510.4
     - +62.9
