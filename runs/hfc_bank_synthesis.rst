Partition synthesis
===================

The first synthesis of ``hfc_bank`` from the full RTL (``make synth-bank``)
sets the partition's size. It reads the slow corner in LVT and RVT with the
SRAM last, keeps every register under its RTL name and polarity, maps flops
to DFFHQN and bars DFFHQx4, which has no scan twin.

.. list-table::
   :header-rows: 1

   * - figure
     - plan estimate
     - synthesis
   * - cells
     - about 20,000
     - 19,344
   * - flops
     - about 3,700
     - 4,309
   * - buffers
     -
     - 12
   * - clock gates (ICGx1, instantiated)
     - 4
     - 4
   * - LVT, RVT, SLVT share of cells
     -
     - 10.5%, 89.5%, 0%
   * - area with the four SRAMs (um2)
     - 8,270
     - 8,395

The synthesis estimate of the worst path is -22.6 ps (``worst slack`` in
``build/hfc_bank/synth.log``), within what placement recovers, so no SLVT
cell is needed.

After the scan swap the cells cover 3,279 um2 against 2,650 um2 in the plan,
so the 54% target gives an outline of 125.28 x 131.76 um instead of 119 x 129
um (``outline:`` lines of ``build/hfc_bank/floorplan.log``). The two logic
columns between the SRAM pairs are 29 um wide.

The 4,309 flops fill the 12 chains to 359 or 360 each. The limit of 400 a
chain allows at most 4,800 flops in the partition, so the RTL has about 490
flops of room left before the chain count of the interface has to change.
