Setup at the address inputs in the view check
=============================================

Release 1.6 is laid out once and handed off at 150 MHz and at 133.3 MHz. The hand-off's view check places each
timing model alone in a small top and compares its slack at every budgeted port with the block's own netlist and
parasitics under the same grade's constraints, and every difference must stay within 5 ps. On the released layout the
check failed at both grades, at the slow corner, on two inputs of the control port::

    150mhz: FAIL timing: cfg_awaddr[10] setup rise differs by -0.0051 ns, over the bound of 0.005
    150mhz: FAIL timing: cfg_awaddr[11] setup rise differs by -0.0051 ns, over the bound of 0.005

The model was the pessimistic side. We traced the 5.1 ps to the condition under which the model writer
characterises a setup arc, and the check now times the block under that condition. The bound stays at 5 ps, and the
models and their characterisation are unchanged.

Runs
----

Both runs read a copy of the complete 1.6 hand-off run in ``build/flow``, with final DEF md5
``797110e28ab56fda56167249345001bc``, final database md5 ``a45b4b8de1cf91a052b09bd60b489ba3`` and filled GDS md5
``a6579e20d6d79bb4fafc6aebdff5fb25``. Neither rebuilt a stage of the layout.

- Before: ``make handoff BUILD=build/flow`` at commit 2fbee54 stopped at its view check with the lines above, at
  both grades.
- After: ``make handoff BUILD=build/flow`` and then ``make handoff-fails BUILD=build/flow`` at commit 761479f, with
  ``build/flow/handoff`` and ``build/flow/handoff-work`` removed first. Both passed, in 63 s and 6 s.

The six models that each run wrote equal those of the copied 1.6 run byte for byte.

Cause
-----

The slow model gives ``cfg_awaddr[10]`` a setup arc against ``clk_cfg`` with a table over the clock's and the pin's
transition. The check reads it at an ideal edge on both pins, the table's first point, so nothing is interpolated
or extrapolated, and the value there is 1.06287 ns. The block gives 1.05779 ns for the same quantity (period less
uncertainty, input delay and slack), on a path to ``u_cfg.request_wdata[2]`` whose capture clock arrives at
1.72261 ns both in a session read as the writer's and in the check's. We set the two slews on the block to each of
the table's first five index points on both axes, and all 25 table values lie 5.07 to 5.08 ps above the block's. An
offset that does not change with either slew rules out the table's index and interpolation, the clock insertion,
the derate, which both sides apply, and the rounding of the written values (10 fs). Some table values, in ns:

.. list-table::
   :header-rows: 1

   * - Clock transition (ns)
     - Data 0, model and block
     - Data 0.0186, model and block
     - Data 0.0966, model and block
   * - 0
     - 1.06287, 1.05779
     - 1.07326, 1.06818
     - 1.11682, 1.11174
   * - 0.0186
     - 1.05361, 1.04853
     - 1.06400, 1.05892
     - 1.10756, 1.10249
   * - 0.174
     - 0.98012, 0.97504
     - 0.99050, 0.98543
     - 1.03407, 1.02899

The offset goes away when the other address bits are taken off the path. With the arcs from the other inputs of
``u_cfg._317_`` and ``u_cfg._319_`` disabled in the writer's session, model and block agree to 0.01 ps. The block
timed with every other input at a transition of 2.5074 ns, the cell libraries' ``default_max_transition`` and the
top of the model's input range, gives the model's setup at an ideal edge to 0.01 ps on both edges, at
``cfg_awaddr[3]``, ``[4]``, ``[5]``, ``[9]``, ``[10]`` and ``[11]`` and at ``cfg_araddr[3]``, ``[4]`` and ``[5]``.
The writer thus characterises each input's setup arcs with every other input at the top of its transition range.
Its hold arcs are characterised with the other inputs at an ideal edge. They matched the block to 0.1 ps with all
inputs ideal, while slow neighbours raise the block's hold slack at these bits by up to 6.1 ps. Each is the worst
case of its check, and the model is right to keep it, since the chip's neighbouring inputs may arrive slowly.

The timer keeps one slew per pin and edge, the worst over the arcs into the gate. The write address decoder ORs
``cfg_awaddr[9]`` to ``[11]`` in ``u_cfg._317_`` (``sg13g2_or3_1``) and ``[5]`` to ``[8]`` in ``u_cfg._318_``
(``sg13g2_or4_1``), and ``u_cfg._319_`` (``sg13g2_nor4_1``) joins both with ``[3]`` and ``[4]``. The timer reports
the path from ``cfg_awaddr[10]`` through the same cells under both conditions:

.. list-table::
   :header-rows: 1

   * - Point on the path
     - Other inputs at an ideal edge
     - Other inputs at 2.5074 ns
   * - Slews at ``u_cfg._317_/A`` and ``/C``, rising
     - 100.2 and 102.6 ps
     - 152.0 and 154.0 ps
   * - Slew at ``u_cfg._317_/X``, rising
     - 46.0 ps
     - 47.6 ps
   * - Slew at ``u_cfg._319_/Y``, falling
     - 111.0 ps
     - 120.2 ps
   * - Delay of ``u_cfg._319_``
     - 118.37 ps
     - 119.37 ps
   * - Delay of ``u_cfg._427_`` (``sg13g2_inv_1``)
     - 104.67 ps
     - 107.83 ps
   * - Delay of ``u_cfg._429_`` (``sg13g2_a22oi_1``)
     - 116.84 ps
     - 117.77 ps
   * - Arrival at ``u_cfg.request_wdata[2]/D``
     - 9.92659 ns
     - 9.93167 ns
   * - Setup slack
     - 4.32621 ns (block side of the check)
     - 4.32113 ns (model, 4.3211 ns)

Bits 10 and 11 pass two gates that join other address bits, the or3 and then the nor4, and lose 5.1 ps. The other
write address bits lose 2.8 to 4.8 ps and the read address bits, whose decoder is a tree of nor2, nand2 and nor4
gates, 1.1 to 2.3 ps. These 18 bits were the only inputs that differed by more than 1 ps. The difference shrinks with
the slews, to 4.6 ps at the typical corner and 3.6 ps at the fast one.

Fix
---

The block side of ``scripts/check_views.tcl`` now reads the ``max_transition`` of each input pin from the model of
its corner. It times setup at each input with that input at an ideal edge and every other input at the top of its
range, and hold with all inputs at an ideal edge as before. Clock pins stay at an ideal edge, since the table's own
clock index covers them. The check stops if an input of the netlist has no limit in the model. Outputs are timed as
before, because with every input at the top of its range no output's slack moved by 0.1 ps at the slow corner of
the 150 MHz grade.

``make handoff-fails`` gains one case at each grade, the slow model with its ``max_transition`` lines removed, and
the block side must stop on it::

    150mhz: FAIL block: build/flow/handoff-work/bad/150mhz/limits/models/swf_top_slow.lib gives the input cfg_araddr[0] no max_transition
    133mhz: FAIL block: build/flow/handoff-work/bad/133mhz/limits/models/swf_top_slow.lib gives the input cfg_araddr[0] no max_transition

The other bad cases failed on their faults as before. The fast model given as the slow one fails first at
``cfg_araddr[10]``, by +0.6411 ns on a rising setup.

Results
-------

The largest difference of each grade and corner over the 277 budgeted ports, model less block, in ps:

.. list-table::
   :header-rows: 1

   * - Grade
     - Corner
     - Setup before
     - Setup after
     - Hold before and after
   * - 150 MHz
     - slow
     - -5.1 (``cfg_awaddr[10]``, ``[11]``)
     - -3.2 (``scan_out[7]``)
     - -2.4 (``cfg_bresp[0]``, ``host_out_tdata[5]`` and 14 more)
   * - 150 MHz
     - typ
     - -4.6 (``cfg_awaddr[10]``, ``[11]``)
     - -1.0 (``scan_out[2]``)
     - -1.6 (``host_out_tdata[0]``, ``host_out_tuser``)
   * - 150 MHz
     - fast
     - -3.6 (``cfg_awaddr[10]``, ``[11]``, ``[7]``)
     - -0.8 (``scan_out[5]``)
     - -0.9 (``cfg_arready`` and 15 more)
   * - 133.3 MHz
     - slow
     - -5.1 (``cfg_awaddr[10]``, ``[11]``)
     - -3.2 (``scan_out[7]``)
     - -2.4 (``cfg_bresp[0]``, ``host_out_tdata[5]`` and 14 more)
   * - 133.3 MHz
     - typ
     - -4.6 (``cfg_awaddr[10]``, ``[11]``)
     - -1.0 (``scan_out[2]``)
     - -1.6 (``host_out_tdata[0]``, ``host_out_tuser``)
   * - 133.3 MHz
     - fast
     - -3.6 (``cfg_awaddr[10]``, ``[11]``, ``[7]``)
     - -0.8 (``scan_out[5]``)
     - -0.9 (``cfg_arready`` and 15 more)

At the inputs, setup now differs by 0.5 ps at most (``rst_core_n``, slow corner), and ``cfg_awaddr[10]`` and
``[11]`` by 0.0 ps at every corner. Hold did not change. No difference is positive by more than 0.1 ps. The largest
setup differences left are at outputs, which the change does not touch.

Not checked
-----------

- The writer's rule was found from its results, not from its documentation. It matched the nine address bits
  above directly, and after the change every input at every corner and grade agrees within 0.5 ps.
- Whether the writer also holds the inputs slow for the output arcs could not be seen, since no output of this
  block moved with them.
- The output differences grow with the load. With 37.74 fF on ``cfg_bresp[0]`` at the slow corner of the 150 MHz
  grade, which makes 39 fF with its pin and reads the table at an index point, its setup differs by -4.3 ps on a
  rising and -5.3 ps on a falling edge, against -2.5 and -2.6 ps at the check's 20 fF. This was timed in sessions
  of our own with a copy of the constraints, and is not traced. The check loads 20 fF only.
- The model's input range ends at the libraries' 2.5 ns because the constraints set no transition limit. A limit
  in the model's constraints would narrow that pessimism but also bind the chip, and was not tried.
- ``make signoff`` was not run, and the layout of release 1.7 was not handed off.
- The integration notes and the README still give the 1.6 check's miss and call its cause untraced.
