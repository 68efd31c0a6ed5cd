Timing views at three corners
=============================

The timing models of layout release_1_4 (``swf_top_slow.lib``, ``swf_top_typ.lib`` and ``swf_top_fast.lib``) were
compared with the block's own netlist at each model's corner. The views were handed off from ``build/flow``, whose
``13_final.odb`` has the md5 sum ``60dff39a8540442153348bfcaf030edf``. This record is written by
``scripts/views_record.py`` with ``make views-record RUN=release_1_4 BUILD=build/flow``, from the table that ``make
handoff`` left in ``build/flow/handoff-work/views_table.txt``.

Comparison
----------

Each model is placed with the abstract in a small top that holds the block alone. The block side is the netlist
with the same corner's Liberty files and SPEF. Every corner and side is timed in a session of its own, as
``flow/handoff.tcl`` writes the models. Both sides read one copy of ``swf_func.sdc`` with these changes:

- ``-reference_pin`` is removed, so the port delays count from the clock pins, because the model has no register to
  refer to.
- ``-ignore_clock_latency`` is removed from the ``set_max_delay`` bounds. The model's arcs hold the block's clock
  insertion, so only then do both sides time the same quantity at ``scan_in``, ``scan_out``, the resets and
  ``cycle_start``.
- ``set_driving_cell`` and ``current_design`` are removed, as they were for the model.

At every port we take the worst setup and hold slack of the paths that start at the input or end at the output, for
a rising and a falling edge apart. The difference is the model's slack less the block's, so a positive one is where
the model is optimistic. A port with an input or output delay in the SDC is budgeted, and the check fails if a
budgeted port is not compared at every corner, if a check is timed on one side only, or if a difference is larger
than the bound. The ports are grouped into interfaces by their names.

Bound
-----

The slow-corner check that came before had no bound. It failed only on a pin missing from a view or a port timed on
one side, and printed the largest difference of each group for the reader to judge. We set the bound to 5 ps on
every port, check and edge. On route_4 and route_12 the slow model differed from the block by at most 3 ps at the
budgeted ports, and here no difference at any corner is larger than 3.2 ps. We have not traced what remains.

Results
-------

The largest difference in ps of each interface at each corner, over 277 budgeted ports:

================================  =====  ==========  =========  =========  ========  ==========  =========
Interface                         Ports  slow setup  slow hold  typ setup  typ hold  fast setup  fast hold
================================  =====  ==========  =========  =========  ========  ==========  =========
receive line port 0               12     -0.1        +0.1       +0.0       -0.1      -0.1        -0.1
receive line port 1               12     -0.1        -0.1       -0.1       +0.0      -0.1        -0.1
receive line port 2               12     -0.1        +0.0       +0.1       -0.1      +0.0        -0.1
transmit line port 0              12     -0.8        -1.6       -0.7       -1.1      -0.5        +0.1
transmit line port 1              12     -0.7        -1.6       -0.4       -1.2      -0.4        -0.9
transmit line port 2              12     -0.8        -1.6       -0.4       -1.1      -0.6        -0.9
host in                           40     -0.6        -0.2       -0.6       -0.2      -0.4        -0.3
host out                          40     -1.0        -1.8       -0.7       -0.4      -0.6        -0.7
control port (``cfg_``)           106    -3.2        -1.6       -0.8       -1.1      -0.9        -0.9
``cycle_start``                   1      +0.1        -          +0.1       -         +0.0        -
resets                            2      -0.5        -          -0.3       -         -0.2        -
scan (``scan_in``, ``scan_out``)  16     -1.3        -          -1.3       -         -0.8        -
================================  =====  ==========  =========  =========  ========  ==========  =========

A dash stands where no path is timed, as for hold at the inputs and outputs under ``set_false_path -hold``. The
largest of each corner, in ps:

======  =====  =================  ====  ======================
Corner  Setup  Port               Hold  Port
======  =====  =================  ====  ======================
slow    -3.2   ``cfg_awready``    -1.8  ``host_out_tdata[20]``
typ     -1.3   ``scan_out[2]``    -1.2  ``tx1_data[4]``
fast    -0.9   ``cfg_awaddr[7]``  -0.9  ``tx1_data[0]``
======  =====  =================  ====  ======================

The block's nets of 5 budgeted inputs have no load, so neither side times them (``cfg_araddr[0]``,
``cfg_araddr[1]``, ``cfg_awaddr[0]``, ``cfg_awaddr[1]``, ``host_in_tkeep[0]``). The check lets them pass only
because it finds no load.

Bad cases
---------

``make handoff-fails`` has not run on this layout since its hand-off, so no bad case is recorded.

Before and after
----------------

=======================  ===================================  ===================
Item                     Before (route_12, runs/handoff.rst)  After (release_1_4)
=======================  ===================================  ===================
Corners at every port    slow                                 slow, typ, fast
Typical and fast models  two ports, on route_4                every budgeted port
Edges                    worst of rise and fall               rise and fall apart
Bound                    none                                 5 ps
Bounded ports            +2.084 and -2.232 ns                 at most 1.3 ps
Other budgeted ports     at most 3 ps                         at most 3.2 ps
=======================  ===================================  ===================

The bounded ports are ``scan_in``, ``scan_out``, the resets and ``cycle_start``. Before, they differed by about the
clock insertion, because the block side ignored it and the model holds it.

Not checked
-----------

- The shift mode has no model, so nothing of it is compared.
- Both sides are timed at the block's own boundary of the SDC (an ideal input edge and 20 fF on each output). The
  models' other slews and loads are not exercised.
- With ``-ignore_clock_latency`` removed, the check confirms the models' arcs at the bounded ports, not the bound
  of the SDC that the chip must keep there (``doc/integration.rst``).
- Both sides take the SDC's derate of 0.95 and 1.05, so a model read without it is not covered.
