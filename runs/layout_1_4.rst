Layouts of release 1.4
======================

Release 1.4 is a new layout of the changed RTL with the flow of 1.3. Four layouts were built, each from scratch in
about five minutes on 4 threads (8 for detailed routing), and each judged by a partial sign-off run before the next.
The figures below are the flow's own final report (setup and hold in ns, worst of the corners) and the sign-off
checks that failed.

.. list-table::
   :header-rows: 1

   * - Layout
     - Commit
     - Change
     - Flow setup / hold
     - Sign-off
   * - ``1.4 a``
     - 9b4adbc
     - first RTL of 1.4
     - +0.714 / +0.072
     - ``clocks``, ``sdc`` and ``crossings`` fail
   * - ``1.4 b``
     - c6ef5f7
     - bound 4.0 ns, pin blocked in shift, buf_8 launch buffers
     - +0.833 / +0.087
     - every check passes, the bench-based ones in a run of their own
   * - ``1.4 c``
     - 39660cb
     - ``core_down`` synchronizer
     - global route over by one track
     - not run
   * - ``release_1_4``
     - e20ba33
     - Metal3 adjustment 0.25
     - +0.654 / +0.097
     - SIGNOFF PASS (README, section Status)

First layout
------------

Three checks failed:

- ``clocks``: ``slew/func/typ_1p20V_25C: 167.88 ps (at most 150), u_lookup.way_read[0]$_DFF_PP0_/CLK; 6 of 9439
  pins over``. The six sinks hang on one SRAM launch buffer, a ``sg13g2_buf_2`` whose loads spread over 497 um
  (``g_egress[1]`` words at y = 869 um, ``u_lookup`` at y = 1,088 to 1,210 um). Launch buffers whose loads spread
  over 150 um are now ``sg13g2_buf_8``.
- ``sdc``: ``limits/func: set_max_delay: 8.2 (at most 7.5)``. The drop bound of 5.0 ns was written with the 3.2 ns
  output delay that the timer subtracts, and in the shift mode with its 8.0 ns. The specification's longest bound
  is 7.5 ns, so the interface note's bound became 4.0 ns (7.2 ns written) in the functional mode, and the shift
  mode blocks ``rst_core_n`` at the drop gate. ``rst_core_n`` takes its input delay at the clock edge, since at the
  registers' mean arrival it added 2.2 ns to a path that the note counts from the pin.
- ``crossings``: ``u_reset_ctrl.tx_lost reaches tx0_data[0], which is no flip-flop``. The lost decision clears the
  drop synchronizers and gates the pins, so its entry is of scheme ``other`` with that reason.

Third layout
------------

The RTL then took ``core_down`` through a two-flop synchronizer (run record *Transmit reset tests for release 1.4*).
Global routing of that netlist overflowed::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  Metal3          572880        128747           22.47%             1 /  0 /  1

The edge lies beside the east macro column at x = 1,886 um, y = 425 um. Metal3 keeps 0.25 of its tracks in
global routing in place of 0.3, and the next route had no overflow (Metal3 at 0.25 carries 22% of its tracks).

Release layout
--------------

The release layout was built three times from the same files, in ``build/flow`` and in two clean clones, with the
same final DEF (md5 ``d5eb72e6e5388315198b53c04b2b99b9``) and filled GDS (``7de183d3bbb97b479160b9ea4825aade``).
Against the first layout its setup is 0.18 ns lower in the flow, and sign-off gives +0.411 ns. Its hold at sign-off
is 0.053 ns in shift at the fast corner (1.3: 0.066 ns), on the host stream input ``host_in_tdata[17]``, and over
every sink ``clk_core`` spreads 0.571 ns at the slow corner (1.3: 0.491 ns). Both pass, with less margin than 1.3.
Nothing else was tried on them.
