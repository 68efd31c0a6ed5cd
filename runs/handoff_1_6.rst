Hand-off at both speed grades
=============================

Release 1.6 is laid out once, closed at 6.667 ns, and signed off at 150 MHz and at 133.3 MHz. The hand-off of 1.5
held constraints resolved at 7.5 ns and timing models written under them, so a chip at 150 MHz had no constraints
of its own grade. We now write both modes' constraints at each grade's core period and characterise the three
timing models of each grade under its own constraints. The GDS, the abstract, the netlist and the SPEF files are one
set.

Layout
------

``make signoff`` at commit 6088d72 (the flow branch with main's RTL of 74caf91) ran ``make handoff`` on
``build/flow``, final DEF md5 ``9f0c1700b3afb331daf8a322783c38d7``, final database md5
``d0ee4ef322e1fa03f33fe8e2a2685aba``, filled GDS md5 ``d52f993e73100d5d30ab0195a8918426``. Every figure here comes
from that run and from ``make handoff-fails`` after it.

Changes
-------

- Each grade has a folder, ``150mhz`` or ``133mhz``, with ``swf_func.sdc``, ``swf_shift.sdc`` and
  ``swf_top_slow.lib``, ``swf_top_typ.lib`` and ``swf_top_fast.lib``.
- The constraint session reads both modes with ``CORE_PERIOD`` set to the grade's period, and stops unless
  ``clk_core`` then has that period.
- Each model is written in a session of its own grade and corner. The sessions of the 150 MHz grade extract the
  parasitics and write the SPEF files, and the slow one writes the abstract. Those of the 133.3 MHz grade read the
  same SPEF files.
- The stand-alone read of each SDC file also requires its grade's core period, as the period of ``clk_core`` where
  the mode has it and as its longest ``set_max_delay``.
- The view check and its bad cases run at both grades, each model under its own grade's constraints.

Results
-------

The four SDC files passed their stand-alone read::

    150mhz: PASS swf_func.sdc: read alone with the netlist, clocks clk_cfg, clk_core, rx_clk0, rx_clk1, rx_clk2, tx_clk, core period 6.667 ns
    150mhz: PASS swf_shift.sdc: read alone with the netlist, clocks clk_test, core period 6.667 ns
    133mhz: PASS swf_func.sdc: read alone with the netlist, clocks clk_cfg, clk_core, rx_clk0, rx_clk1, rx_clk2, tx_clk, core period 7.5 ns
    133mhz: PASS swf_shift.sdc: read alone with the netlist, clocks clk_test, core period 7.5 ns

The two grades' functional files differ in 9 lines, the clocks ``clk_core`` and ``clk_cfg`` and the seven bounds of
one core period. The shift files differ in one line, the bound on the asynchronous inputs. The mean clock arrivals
written by the two constraint sessions are equal (``clk_core`` 1.280 ns slow, 0.558 ns fast).

The view check compared 277 budgeted ports at each corner and grade. The largest differences, model less block,
in ps:

======  ======  ===================  =====  ======================
Corner  Setup   Port                 Hold   Port
======  ======  ===================  =====  ======================
slow    -5.7    ``cfg_awaddr[4]``    -2.2   ``host_out_tdata[17]``
typ     -5.3    ``cfg_awaddr[4]``    -1.4   ``host_out_tdata[17]``
fast    -4.1    ``cfg_awaddr[4]``    -0.9   ``tx2_data[1]``
======  ======  ===================  =====  ======================

The table is the same at both grades. The per-interface tables differ only on the transmit ports at the typical
and fast corners, by 0.2 ps at most. Three differences are over the 5 ps bound, so ``handoff-check-views`` failed
at both grades::

    150mhz: FAIL timing: cfg_awaddr[4] setup rise differs by -0.0057 ns, over the bound of 0.005
    150mhz: FAIL timing: cfg_awaddr[6] setup rise differs by -0.0051 ns, over the bound of 0.005
    150mhz: FAIL timing: cfg_awaddr[4] setup rise differs by -0.0053 ns, over the bound of 0.005

The model is pessimistic there (less slack than the block). The 1.5 layout's largest setup difference was
-1.1 ps. Since the grades agree, the cause lies in the layout or the model writer and not in the grade split. We
have not traced it, and the bound stays.

No arc of the models depends on the period. At each corner the two grades' models hold the same pins, arcs, kinds
and related pins, and 2,192 tables each. Where both tables have the same index points their values differ by
0.01 ps at most, the last digit written. One table at the slow corner and seven at the fast corner are written on
other load points at the two grades.

The antenna figures of the abstract, which is one file for both grades::

    pins: 285 signal pins, 155 inputs without a diode, 5 inputs that reach no gate
    gate: smallest 0.1807 um2 on cfg_araddr[10], largest block wire on a bare input 15.20 um2
    rule: ratio 200 without a diode of 0.16 um2 or more, top metal at most 32.83 um2 (rx1_data[2])

``make handoff`` on the layout of bbb13e7, which holds main's crossbar slices (final DEF md5
``797110e28ab56fda56167249345001bc``), passed the four SDC reads and failed the view check again, at the slow corner
alone and at both grades::

    150mhz: FAIL timing: cfg_awaddr[10] setup rise differs by -0.0051 ns, over the bound of 0.005
    150mhz: FAIL timing: cfg_awaddr[11] setup rise differs by -0.0051 ns, over the bound of 0.005

Bad cases
---------

``make handoff-fails`` passed in 4 s. Each check failed on its fault::

    FAIL text: line 46 names /opt/signoff: source /opt/signoff/sdc.tcl
    FAIL read: [WARNING STA-0366] port 'rx0_ready' not found. Near it: rx0_end rx0_error rx0_start.
    FAIL period: clk_core has a period of 7.500000 ns, not 6.667 ns
    FAIL period: the longest bound is 6.667 ns, not the core period of 7.5 ns
    FAIL cells: sg13g2_buf_1 pin A on cfg_araddr[10] has no LEF view
    150mhz: FAIL pins: tx0_valid is not in both the abstract and the model
    150mhz: FAIL timing: cfg_araddr[10] setup rise differs by +0.8137 ns, over the bound of 0.005
    133mhz: FAIL pins: tx0_valid is not in both the abstract and the model
    133mhz: FAIL timing: cfg_araddr[10] setup rise differs by +0.8137 ns, over the bound of 0.005

The two period cases are the 133.3 MHz functional file checked as the 150 MHz one, and the 150 MHz shift file
checked as the 133.3 MHz one, which has no ``clk_core`` and is caught by its bound alone.

Before and after
----------------

==========================  ===========================  =====================================
Item                        Release 1.5                  Release 1.6
==========================  ===========================  =====================================
Constraints                 one set, at 7.5 ns           one set for each grade
Timing models               three, under the 7.5 ns set  three for each grade, under its own set
Period in the SDC check     not checked                  ``clk_core`` and the longest bound
View check                  three corners                three corners at each grade
GDS, LEF, netlist, SPEF     one set                      one set
Model sessions              3                            6, of which 3 extract
==========================  ===========================  =====================================

Not checked
-----------

- The view check failed at both grades on setup differences of ``cfg_awaddr`` bits over the bound, on both
  layouts, as above.
- ``handoff-antenna-fails`` needs the hand-off of release 1.1 and was not run. The abstract and the antenna
  script did not change.
- The models were compared with each other by their tables, and not by timing a chip with each.
- The shift mode still has no model.
