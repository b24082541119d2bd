First synthesis counts
======================

Both levels were synthesized from the work tree (no RTL commit yet, some units still being written) at the SS
corner with the RVT, LVT and SLVT cells, registers kept by name, and clock gating inferred. The channel was built
at NUM_GEN 4, the package default, and at 2 and 3 from edited copies of the package outside the repository. The
tile holds the channel as a black box, so its figures are the top's own cells.

.. list-table::
   :header-rows: 1

   * - level
     - NUM_GEN
     - cells
     - logic cells
     - registers
     - clock gates
     - SLVT share
     - worst setup slack, layout estimate
     - worst setup slack, ideal clocks
   * - channel
     - 4
     - 42,705
     - 42,656
     - 7,697
     - 195
     - 17.9%
     - +1 ps
     - -120 ps
   * - channel
     - 3
     - 32,520
     - 32,509
     - 5,947
     - 155
     - 16.4%
     - +1 ps
     - -57 ps
   * - channel
     - 2
     - 22,639
     - 22,628
     - 4,196
     - 115
     - 16.9%
     - +2 ps
     - -68 ps
   * - tile
     - 4
     - 2,841
     - 2,827
     - 1,067
     - 90
     - 0.2%
     - -21 ps
     - -23 ps

Logic cells leave out buffers and tie cells. Cells include the SRAM macros (five in the channel, two in the tile)
and the clock gates. Each generator adds about 10,000 cells, so NUM_GEN 4 is the value nearest the planned 68,000
cells per partition and lies well inside both the sign-off ceiling of 136,000 and the machine's fit of about
110,000.

The worst channel paths at every NUM_GEN are in the generators' lanes on clk_smp. With ideal clocks and wires by
fan-out, the worst at NUM_GEN 4 is the sine table lookup, from the phase index register (``pair_index``, 45 readers)
to the ``cosine_1`` register, arriving at 744 ps against a required 624 ps (667 ps less 20 ps of uncertainty and the
setup time). Next come the rotate and scale partial products (``ra_part_6``, ``qs_part_2``, ``ic_part_2``) from the
amplitude, sine and cosine operand registers. The layout estimate of synthesis, which sizes and buffers these
high-fan-out nets and trades the remaining time for area, puts the worst path at the clock with 1 to 2 ps to spare
at every NUM_GEN. A static timing run of the NUM_GEN 4 netlist at SS, without wires, gives 44 ps of slack on clk_smp
(``qs_part_2``), 138 ps on clk_seq (the NCO index and ``active_play`` of the generator queue, 1,136 ps of 1,333)
and 482 ps on clk_dac. The clk_smp lanes therefore have almost no margin for placement and the tree.

In the tile the worst clk_seq path is the 32-bit time count (1,124 ps of 1,333 ps in static timing). The negative
figures come from the AHB reset input into the first stages of the two hclk synchronizers: synthesis holds the whole
pin to the 1,333 ps bound of the crossing that also ends there, while static timing, which keeps the two apart,
shows over 1,800 ps of margin on the hclk path. Paths to and from the partitions were not timed, since the channel has
no timing view yet.

Not checked here: hold, which synthesis does not time; the clk_seq and clk_dac offsets that the divider path adds
in the tile; and scan, which is inserted later.
