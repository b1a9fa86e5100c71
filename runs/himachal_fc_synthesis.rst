Top synthesis
=============

The first synthesis of ``himachal_fc`` with the engine (``make synth-top``)
treats ``hfc_bank`` as a black box.

.. list-table::
   :header-rows: 1

   * - figure
     - plan estimate
     - synthesis
   * - cells, without the partitions
     - about 17,000
     - 58,685
   * - flops
     -
     - 11,353
   * - buffers
     -
     - 183
   * - LVT, RVT, SLVT share of cells
     -
     - 11.3%, 88.7%, 0%
   * - cell area (um2)
     -
     - 8,354

The top is 3.5 times the planned size, and the engine holds most of it. Its
flops still fit the 32 chains of the top: the 217 ring flops make chain 127,
and the others fill chains 96 to 126 with about 359 each.

The synthesis estimate misses the clock by 118 ps, all inside the engine::

  Startpoint u_engine.g_port[0].u_port.b_location[8]$_DFF_P_/CLK
  Endpoint   u_engine.g_port[0].u_port.b_valid$_SDFF_PP0_/D, slack -118.2
  Endpoint   u_engine.g_slot[5].u_slot.count[1]$_SDFFE_PP0P_/D, slack -85.7
  Endpoint   u_engine.g_port[0].u_port.b_location[0]$_DFF_P_/D, slack -84.2

The path runs through 20 levels of logic from one location register, which
fans out to 33 loads, to the port's own valid and location registers and a
slot counter. Placement brought it to -12.7 ps (see the placement record),
but the engine's RTL owners should cut this path, because the clock tree and
the routed wires will take more.
