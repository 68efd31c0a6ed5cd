Cell growth from synthesis to the routed layout
===============================================

Synthesis gives 30,961 cells. The routed layout ``route_11`` held 44,447 standard cells without
fill. We counted them by class with ``scripts/cell_classes.py`` (``make cell-classes``), which
traces each added cell to the net or path that it serves, and writes the record *Standard cells
by class* for the current layout. Three classes were larger than their cause needed.

Causes
------

- **Constants.** 4,070 registers without a reset hold ``RESET_B`` high, and synthesis leaves one
  tie cell for the whole block. Timing-driven placement hangs those pins on a tree of inverters,
  and repair grew it to 713 buffers and inverters across the core.
- **Hold buffers.** 4,409 cells, 4,042 of them in front of SRAM inputs, which ask for up to
  0.41 ns of hold at the fast corner. The repair cell list excluded ``sg13g2_dl*``, meant for the
  latches, which also barred the kit's delay cells. Chains of five or six ``sg13g2_buf_1`` stood
  in for one delay cell.
- **Port buffers.** Setup repair at detailed placement took out the buffers of ``scan_in[0]`` and
  ``scan_in[7]`` and moved the one of ``scan_in[4]`` 1.6 mm from its pin, which left a bare wire
  of 320 um2 on that input (the hand-off's antenna table). The ECO stage put back the missing
  ones, but not the moved one.

Fixes
-----

- After global placement the flow follows every tied register pin back through the tree to its
  level and cuts the pins into groups of up to 8 within 100 um, each with a tie cell of its own
  (``flow/global_place.tcl``).
- Only the latches are excluded from repair, so hold repair may use the delay cells.
- The port and scan port buffers are ``dont_touch`` once placed.

Attempts
--------

===============  ====================================================  ======================================
Run              Change                                                Result
===============  ====================================================  ======================================
``ties_40um``    tie groups within squares of 40 um                    756 tie cells for 4,118 pins, stopped
``ties_100um``   groups of up to 8 within 100 um along bands of 40 um  545 tie cells, global route overflow 1
``ties_ports``   and port buffers ``dont_touch``, delay cells allowed  routed, shift spread 0.857 ns, failed
``cfg_leg_sd3``  and the ``clk_cfg`` test leg off the mux tree         shift spread 0.588 ns
``route_12``     and the smallest delay cell on a leg in the ECO       adopted
===============  ====================================================  ======================================

Registers stand about two to a 40 um square, so the first grouping left most groups short. The
overflow of one track in ``ties_100um`` sat at a macro channel mouth (820 um, 446 um) that runs at
112 to 115% in every layout, and it was gone in the next run. The two shift-mode results are
explained in the record *Shift-mode clock spread*, section The real cause.

Results
-------

=============================  ===============  ===============
Figure                         ``route_11``     ``route_12``
=============================  ===============  ===============
standard cells without fill    44,447           41,629
hold buffers and delay cells   4,409            1,786
fanout and repair buffers      8,617            7,383
tie cells                      357              901
clock tree cells               2,095            2,554
cell area                      910,855 um2      893,004 um2
global route wire length       4,629,170 um     4,503,677 um
setup, slow corner (router)    +1.113 ns        +0.833 ns
hold, fast corner (router)     +0.092 ns        +0.099 ns
largest bare input wire        320.68 um2       31.28 um2
=============================  ===============  ===============

The clock trees grew by 459 cells. The builder now makes one tree for ``clk_core`` with 9,327
sinks and one for ``clk_cfg``, where it made one with 9,422 before, and it built the ``clk_core``
tree 16 levels deep in place of 13, with 1,126 leaves where 828 had served. We did not find why,
and the tree still meets its skew and insertion bounds (``make clock-report``). The repair
buffers in front of scan enable (1,653) and the reset (1,209) stay above the 1,355 and 755 that a
fanout of 8 needs, and no pass removes a repair buffer once timing no longer needs it.
