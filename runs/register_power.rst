Register power beyond the clock edge, 1.1 against 1.2
=====================================================

The power record splits each register's internal power into the cost of its clock edge and the
rest. ``scripts/power_split.tcl`` reads the sign-off power run again in OpenROAD, sets every
register pin but the clock quiet at a fixed level (its probability of being high, rounded to 0
or 1) and books what the register still draws as "register clock pins". The rest of its internal
power, with the switching of its Q net and its leakage, is "registers, beyond the clock edge".
On the sign-off workload at the typical corner that group rose from 0.40 mW in 1.1 to 1.92 mW in
1.2, while the clock pins fell from 34.31 to 21.75 mW (README, section *Release 1.1 against
release 1.2*). We traced the rise of 1.52 mW.

About 0.61 mW of it is real. The host receive buffer of ``u_host_rx`` lost its hold path, and its
280 D pins now follow an input register that the workload toggles in almost every cycle. About
0.83 mW is bookkeeping in the split, which moves between the two register groups without changing
the sign-off total. The remaining 0.08 mW is the Q nets of the new layout.

What we ran
-----------

Every figure comes from one of two sign-off power runs and their layouts:

=======  ==========================================  =============================================
Release  Sign-off power run                          Netlist read for gates and hold paths
=======  ==========================================  =============================================
1.1      ``build/release-fb682e2/build/power-1.1``   ``build/release-fb682e2/build/eco/13_final.v``
1.2      ``build/signoff-release-1.2``               ``build/power-trace/13_final.v``
=======  ==========================================  =============================================

The 1.2 netlist and DEF were copied from ``build/flow`` before the work began. The DEF is the one
that the sign-off run exported (same checksum). All outputs are in ``build/power-trace``.

1. The group split again on both runs, so that the starting figures are our own::

       make records-power RECORDS_OUT=build/power-trace/split-1.1
       make records-power RECORDS_ROOT=. RECORDS_POWER=build/signoff-release-1.2 RECORDS_OUT=build/power-trace/split-1.2

       total 51.332 mW against sign-off's 51.332 mW (-0.00%)
       total 35.487 mW against sign-off's 35.487 mW (-0.00%)

   Both group tables equal those of the README. The 1.2 split is byte for byte that of
   ``build/measure-1.2-final``.

2. ``scripts/register_power.tcl`` on each run. It reads the same inputs as ``power_split.tcl``
   and reads every register's internal power eleven times. The first five steps stop the toggles
   of one pin class at a time (D, SCD, SCE, RESET_B, Q) and keep each pin's probability of being
   high. The next five then move those probabilities to the levels that ``power_split.tcl``
   sets. Each step keeps the changes before it. The first column equals the run's internal power
   and the last equals the split's clock pin figure for every register, so the differences between
   neighbouring columns add up exactly to the group. Each run took about 30 s::

       cd build/release-fb682e2 && POWER_RUN=/work/main/build/release-fb682e2/build/power-1.1 \
         POWER_STEPS=/work/main/build/power-trace/steps-1.1.tsv \
         openroad -threads 4 -no_splash -exit /work/main/scripts/register_power.tcl
       POWER_RUN=/work/main/build/signoff-release-1.2 POWER_STEPS=/work/main/build/power-trace/steps-1.2.tsv \
         openroad -threads 4 -no_splash -exit /work/main/scripts/register_power.tcl

3. ``scripts/register_power.py`` sums the steps by part, pairs the registers of both releases by
   name without the synthesis suffix (``$_DFFE_PP_`` became ``$_DFF_P_`` where a hold path went),
   and classes them by the netlists. A register is gated when its clock path passes a gating
   cell, and it has a hold path when synthesis named an enable or its D reaches its own Q within
   three levels of logic, as in the register census::

       python3 scripts/register_power.py \
         --old-run build/release-fb682e2/build/power-1.1 --old-steps build/power-trace/steps-1.1.tsv \
         --old-netlist build/release-fb682e2/build/eco/13_final.v \
         --new-run build/signoff-release-1.2 --new-steps build/power-trace/steps-1.2.tsv \
         --new-netlist build/power-trace/13_final.v --tsv build/power-trace/registers.tsv

   It stops on a table it cannot read. On a copy of the 1.2 steps cut at 1,000 lines, with one
   broken line added, and on a copy of the 1.2 netlist cut at 300,000 bytes::

       register_power: build/power-trace/bad/steps-1.2.tsv:1001: cannot parse {'instance': 'broken', ...}
       register_power: build/power-trace/bad/13_final.v: no complete module

   A copy cut at 1,000 lines without the broken line stops too, since 8,473 registers of the run
   are missing from it.

How a flop's power is counted
-----------------------------

The scan flop ``sg13g2_sdfrbpq_1`` carries its energy on pin tables of the typical Liberty file.
Each input has one table without a condition and one or more tables for states. At the clock pin
the states are those of a held value (D equal to Q, for example ``!D * RESET_B * !SCE * !Q``).
At the D pin the state is ``!CLK * RESET_B * !SCE``, the half cycle in which the master latch is
open. The run counts the unconditional table in full and adds each state table weighted by the
probability of its state, taken as the product of the pins' own probabilities. We read that from
the figures and not from the tool's source. A D toggle costs 30.5 fJ on a free-running clock and
40.1 fJ behind a gate that idles low, from two tables of 20.3 fJ each. The data inputs of the
multiplexer and AND-OR cells have no tables of their own, so a toggle that a hold mux stops at its
input costs only the switching of the wire.

For the clock pin this means that the two runs weigh the held-value table differently. Sign-off
gives it P(D)·P(Q) + P(!D)·P(!Q) as if D and Q were independent. The split sets D and Q to their
levels, and where both round the same way it gives the table full weight. The split then books
more on the clock pin than sign-off does, and the difference shows as a negative part of the
group beyond the clock edge. ``u_host_rx.low_data[0]`` shows both effects (steps tables, uW):

=======  =====  =====================  ====================  =============  ==========
Release  Full   Pins at probabilities  Pins at their levels  Beyond (part)  D pin part
=======  =====  =====================  ====================  =============  ==========
1.1      4.562  4.506                  5.707                 -1.145         0.027
1.2      2.376  0.055                  0.072                 +2.304         2.290
=======  =====  =====================  ====================  =============  ==========

In 1.1 its D and Q are high 31% of the time. Sign-off weighs the held table by 0.57 and the split
by 1, at every one of the 7,060 clock edges. In 1.2 the clock is gated, and the D pin carries
almost all of the power.

The split by part
-----------------

From ``build/power-trace/register_power.txt``:

======================================  ========  ========  ===========
Part                                    1.1 (mW)  1.2 (mW)  Change (mW)
======================================  ========  ========  ===========
D pin toggles                              1.085     1.703       +0.617
scan data pin toggles                      0.297     0.298       +0.001
scan enable pin toggles                    0.000     0.000       +0.000
reset pin toggles                         -0.001    -0.000       +0.000
Q pin toggles                              0.215     0.214       -0.001
clock tables, D at its level              -0.350    -0.189       +0.161
clock tables, Q at its level              -1.187    -0.518       +0.669
clock tables, scan pins at their level     0.000     0.000       +0.000
clock tables, reset at its level          -0.008    -0.005       +0.003
**internal beyond the clock edge**         0.053     1.503       +1.450
Q net switching                            0.339     0.414       +0.075
leakage                                    0.006     0.006       +0.000
**registers beyond the clock edge**        0.398     1.923       +1.525
======================================  ========  ========  ===========

The last row is the README's group (0.40 and 1.92 mW). In 1.1 the group was small because
1.60 mW of pin toggles and Q output power were offset by -1.54 mW of clock tables.

By class of register (mW, "Levels" is the sum of the four clock table rows):

==============================  =========  =========  ==========  ==========  ==========  ==========  ============  ===========
Class                           Flops 1.1  Flops 1.2  D pins 1.1  D pins 1.2  Levels 1.1  Levels 1.2  Other change  Change (mW)
==============================  =========  =========  ==========  ==========  ==========  ==========  ============  ===========
free-running in both                3,713      3,713       0.355       0.356      -0.597      -0.592        +0.045       +0.051
gated in both                       3,474      3,474       0.694       0.694      -0.097      -0.096        +0.021       +0.022
newly gated, hold path removed      1,265      1,265       0.014       0.627      -0.494      -0.006        -0.008       +1.092
newly gated, hold path kept           969        969       0.020       0.027      -0.355      -0.018        +0.028       +0.371
lockup latches                          5          5       0.002       0.000      -0.001      -0.000        -0.011       -0.011
spare flops                             0         46       0.000       0.000       0.000       0.000        +0.000       +0.000
==============================  =========  =========  ==========  ==========  ==========  ==========  ============  ===========

Register groups with the largest change at their D pins:

==============================  =====  ===================  ===================  =============  =============  ===============  ===============
Group                           Flops  D toggles/cycle 1.1  D toggles/cycle 1.2  fJ/toggle 1.1  fJ/toggle 1.2  D pins 1.1 (mW)  D pins 1.2 (mW)
==============================  =====  ===================  ===================  =============  =============  ===============  ===============
u_host_rx.high_data               128                0.006                0.436           30.5           40.2            0.003            0.299
u_host_rx.low_data                128                0.006                0.436           30.5           40.1            0.003            0.298
u_host_rx.side                     24                0.001                0.132           30.3           40.4            0.000            0.017
u_lookup.way_write_data           128                0.002                0.006           30.2           39.6            0.001            0.004
g_egress[3].u_egress.read_data    128                0.012                0.012           30.5           40.1            0.006            0.008
u_rx_port2.slots                   64                0.025                0.025           30.5           40.2            0.006            0.008
u_rx_port0.slots                   64                0.025                0.025           30.5           40.2            0.006            0.008
u_rx_port1.slots                   64                0.025                0.025           30.5           40.1            0.006            0.008
==============================  =====  ===================  ===================  =============  =============  ===============  ===============

Causes
------

======================================================  ========  ========  ===========
Cause                                                   1.1 (mW)  1.2 (mW)  Change (mW)
======================================================  ========  ========  ===========
D pins of the host receive buffer (280 flops)              0.007     0.614       +0.608
D pins of the other registers                              1.079     1.088       +0.010
scan data, scan enable, reset and Q pins                   0.512     0.512       +0.000
clock tables at the split's levels (bookkeeping)          -1.544    -0.712       +0.832
Q net switching                                            0.339     0.414       +0.075
leakage                                                    0.006     0.006       +0.000
**registers beyond the clock edge**                        0.398     1.923       +1.525
======================================================  ========  ========  ===========

- **Host receive buffer, +0.61 mW.** Since 6e866cc each half of a ``u_host_rx`` buffer entry has
  its own clock gate, and ``low_data``, ``high_data`` and ``side`` load ``data_q`` (and the count
  from ``keep_q``) with no hold path. ``data_q`` is an input register on the free-running clock
  that takes ``host_in_tdata`` in every cycle. The testbench drives random data and keep on the
  idle cycles of the host source (``next_data = random.next()`` in ``tb/swf_tb.sv``), so a bit of
  ``data_q`` toggles in 0.436 of the cycles while a transfer occurs in 10.2% of them
  (``u_host_rx.transfer_q`` high). In 1.1, 254 AND-OR-invert hold gates stopped those toggles
  short of the D pins (0.006 toggles per cycle there). Now each of the 256 data D pins sees them,
  behind a gate that idles low, at 40.1 fJ each. About 0.46 mW comes from the toggles and 0.15 mW
  from the higher cost per toggle. The other 985 flops that lost their hold path (the gate list
  entries, the read data of ``g_egress[3]``, the lookup write data and the response data) have D
  pins that barely move in the workload.
- **Clock tables at the split's levels, +0.83 mW, bookkeeping.** The 2,234 newly gated flops
  carried -0.85 mW of this term in 1.1 and carry -0.02 mW in 1.2, because their clock now toggles
  in a few percent of the cycles. The term moves between "register clock pins" and the group and
  does not change the total. With the pins left at their probabilities (column ``still_Q``), the
  register clock pins would read 32.77 mW in 1.1 and 21.04 mW in 1.2, and the group 1.94 and
  2.64 mW, a rise of 0.69 mW.
- **Q net switching, +0.08 mW.** Spread over many groups of the new layout, the largest
  ``u_rx_port1.data_q`` (+0.024 mW) and ``u_crossbar.out_word`` (+0.022 mW). We did not trace it
  to the wires.
- **Not a cause.** The flop cells are the same (9,416 and 9,419 ``sg13g2_sdfrbpq_1``, 5 and 2
  ``sg13g2_sdfrbpq_2``), and the 46 spare ``sg13g2_sdfrbp_1`` draw nothing beyond the clock edge.
  The scan data, Q and reset parts moved by less than 0.001 mW, so the new scan order does not
  count. A D toggle costs 30.5 fJ on the flops free-running in both releases and 39.6 fJ on those
  gated in both, the same in 1.1 and 1.2, so the input slews do not count either.

What a fix would take
---------------------

The bookkeeping part needs no change to the chip. If the split in ``power_split.tcl`` stopped the
toggles but kept each pin's probability, as our ``still`` steps do, the clock pin group would use
sign-off's own weighting and the group beyond the clock edge would show only power that moves with
the data. We have not changed the script, since the 1.1 record and the README quote its figures.

The real 0.61 mW is best removed at the input register, not at the buffer. ``data_q`` and
``keep_q`` (35 flops) would load only on a beat, ``host_in_tvalid && host_in_tready``, which is
the condition that ``transfer_q`` samples, so every buffer write still sees the beat's data. In
1.2 the power that follows their idle toggles is 0.88 mW:

=============================================================  ==========
Load of ``data_q`` and ``keep_q``                              1.2 (mW)
=============================================================  ==========
D pins of ``low_data``, ``high_data`` and ``side``                  0.612
scan data pins that they feed                                       0.040
39 cells on their nets (36 ``sg13g2_buf_1``)                        0.064
their own Q pins and Q nets                                         0.104
their own D pins                                                    0.062
**total**                                                           0.882
=============================================================  ==========

Loaded only on beats with random payload, a bit would toggle in about 0.05 of the cycles, so
about 12% of this remains. With a hold mux (35 ``sg13g2_mux2_1``, 635 um2, whose data inputs
carry no internal power) we expect about 0.78 mW less. A clock gate on the 35 flops would also
save most of their clock pins (0.15 mW today) and come to about 0.84 mW, but its enable would run
from the ``host_in_tvalid`` port, whose input delay takes 3.4 ns of the 7.5 ns cycle, into a gate
latch. Putting the hold paths back on the 280 buffer flops would save at most the 0.61 mW at
their D pins for about 510 cells (1.1 had 254 ``sg13g2_a22oi_1`` and 254 ``sg13g2_inv_1`` there).

We would not make a release for it. The saving is about 2% of the 35.49 mW, release 1.2 is
10.5 mW under the 46.0 mW goal, and it exists only because the testbench drives random data
between beats, which a host that holds its data would not. The change costs an RTL edit in
``u_host_rx``, a new layout and a whole sign-off run. The register-by-register claim against 1.1
would also differ at the 35 flops in idle cycles, so only the claim from reset at the outputs would
cover them. It fits the next RTL change of ``u_host_rx``.

Not checked
-----------

- The rule by which the run combines a pin's tables was read from the figures, not from the
  tool's source.
- The savings of the fix are estimates from the 1.2 figures. No RTL was changed, and no
  simulation or power run was made with it. The share of 12% assumes that each payload bit
  changes at half of the beats.
- The rise in Q net switching was not traced to wire or load changes.
- Glitch power is left out, as in sign-off (activity from a simulation without cell delays).
