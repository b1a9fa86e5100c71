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
     - SDFHx4_ASAP7_75t_R
     - launch
     - +41.0
     - +98.3
     - +454.6
     - +45.1
   * - ``u_config.bypass$_SDFFE_PP0P_``
     - SDFHx4_ASAP7_75t_R
     - capture
     - +52.8
     - +139.2
     - +483.6
     - +73.0
   * - ``bypass_inverter``
     - INVx3_ASAP7_75t_R
     - through
     - +41.0
     - +176.9
     - +454.6
     - +76.3
   * - ``bypass_load``
     - AO33x2_ASAP7_75t_R
     - through
     - +52.8
     - +139.2
     - +483.6
     - +73.0
   * - ``bypass_hit_gate``
     - OR2x2_ASAP7_75t_R
     - through
     - +41.0
     - +141.1
     - +454.6
     - +63.4
   * - ``bypass_learn_gate``
     - OR2x2_ASAP7_75t_R
     - through
     - +59.6
     - +262.2
     - +460.1
     - +125.9
   * - ``bypass_read_gate``
     - OA31x2_ASAP7_75t_R
     - through
     - +203.2
     - +204.1
     - +539.4
     - +102.7
