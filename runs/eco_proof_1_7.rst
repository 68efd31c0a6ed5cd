ECO proof of release 1.7 against 1.6
====================================

Release 1.7 is a metal-only ECO on the 1.6 layout. The register ID (address 0x000) reads 0x5357_4602 in place of
0x5357_4601, so only bits 0 and 1 of the control slave's read data register change. The ECO adds, removes and
resizes no cell. It takes spare gates and moves pins, so that an ID read loads 0 into ``u_cfg.cfg_rdata[0]`` and 1
into ``u_cfg.cfg_rdata[1]``. Every instance keeps its name.

We prove the ECO's final netlist equal to the final netlist of 1.6 with the equivalence checker (``make
eco-proof``). Both sides are gate netlists of the same layout, with scan chains, clock trees, hold and repair
buffers and the 384 spare cells, and the SRAMs are compared at their pins. The ECO's netlist does not exist yet,
so every run in this record took a stand-in for it, made from the 1.6 netlist as described below. The targets must
be run again on ``build/eco/13_final.v`` once the ECO stage writes it.

Claims
------

Both claims are register by register. Every flop, latch and clock gate pairs by name with its namesake, and a
claim says that for equal register values and inputs the next state of every paired register and the value of every
output and macro pin are the same on both sides. All 125 outputs are compared, ``scan_out[7:0]`` included.

==============  ==================  ===================================================================
Claim           ``scan_en``         Compared
==============  ==================  ===================================================================
``functional``  held low            next state in the functional mode, outputs, macro pins
``scan``        free                as above, and also in shift, so the scan data pins and the chains
==============  ==================  ===================================================================

With ``scan_en`` held low the checker does not look at a flop's scan data pin, so the functional claim alone
would not see a broken chain (the ``chain`` copy below passes it). ``make eco-proof`` passes only if both claims
exit 0. Each job runs on 4 threads with a wall budget of 600 s, and an open answer fails like a difference.

Cut
---

======================  ================  ==================  ===========================
Register                D net in 1.6      D net in stand-in   Why
======================  ================  ==================  ===========================
``u_cfg.cfg_rdata[0]``  ``u_cfg._039_``   ``eco_id_bit0``     ID bit 0 goes from 1 to 0
``u_cfg.cfg_rdata[1]``  ``u_cfg._041_``   ``eco_id_bit1``     ID bit 1 goes from 0 to 1
======================  ================  ==================  ===========================

The script moves the D pin of each of these registers to one new input of the same name on both sides
(``cut_u_cfg_cfg_rdata_0`` and ``_1``), an edit that the checker does not see. Only the next state of the two
registers is left out. Their clock, clear and scan pins are still compared, and so is all that their outputs reach,
the output ports ``cfg_rdata[0]`` and ``[1]`` and their buffers included. Nothing else is held or cut.

What the two registers load is proved by a second target, ``make eco-proof-rtl``, which runs the equivalence check
of the project on the new netlist against the patched RTL (``build/eco/src``), with the stages of the patched RTL's
synthesis as hints. That check takes ``scan_out`` off and holds ``scan_en`` low, as for every RTL check.

Stand-in
--------

The read data register has no enable cell, so each bit's D is a hold mux in gates. We found the ID select in the
cone of the bits that ID sets to 1 (``cfg_rdata[9]`` and ``[10]`` take it on their a221oi gates):

- ``u_cfg._064_`` (output of ``u_cfg._375_``) is 1 in ``ACCEPT_READ`` when the address is local and
  ``cfg_araddr[2]`` is low, so exactly when ID is read.
- ``u_cfg._063_`` (output of the or2 ``u_cfg._374_``) is its complement, so no spare inverter is needed.

The stand-in takes the nearest spare group to the two flops, ``spare_09``, about 285 um away:

======================  ==========================================  ================================
Spare cell              Inputs                                      Output drives
======================  ==========================================  ================================
``spare_09_or``         ``u_cfg._041_``, ``u_cfg._064_``            D of ``u_cfg.cfg_rdata[1]``
``spare_09_and``        ``u_cfg._039_``, ``u_cfg._063_``            D of ``u_cfg.cfg_rdata[0]``
======================  ==========================================  ================================

It was made with ``tests/eco_rewire.py``, which is committed because the bad copies use it::

    python3 tests/eco_rewire.py build/flow/13_final.v build/eco-proof/stand_in.v \
      'spare_09_or/X=eco_id_bit1' 'spare_09_or/A=u_cfg._041_' 'spare_09_or/B=u_cfg._064_' \
      'u_cfg.cfg_rdata[1]$_DFFE_PP0P_/D=eco_id_bit1' \
      'spare_09_and/X=eco_id_bit0' 'spare_09_and/A=u_cfg._039_' 'spare_09_and/B=u_cfg._063_' \
      'u_cfg.cfg_rdata[0]$_DFFE_PP0P_/D=eco_id_bit0'

The 1.6 netlist was copied from the release build (md5 69d9f6de...), and the stand-in's md5 is c089dd51.... The
stand-in does what the patched RTL means and nothing else. It passes ``make eco-proof-rtl`` against the patched
RTL, the 1.6 netlist fails that check at ``cfg_rdata[0]``, and with nothing cut the stand-in differs from 1.6 at
the next state of the two changed registers alone (the ``uncut`` copy below).

Results
-------

The runs took the scripts of 3a08332 and 4 threads, one target at a time. Work folders are under ``build/eco-proof``.
The verdict lines are kept with the tool files, as the page *Tools* lists them under *Files*.

=========================  ====  ========  ================================================================
Target                     Exit  Time (s)  Result
=========================  ====  ========  ================================================================
``make eco-proof``         0     3         both claims exit 0, each in 1 s or less
``make eco-proof-fails``   0     62        every bad copy exits 1 at exactly its edited points
``make eco-proof-rtl``     0     11        the stand-in equals the patched RTL (synthesis made before)
``make eco-proof``         2     0         no ECO netlist yet (``no netlist build/eco/13_final.v``)
=========================  ====  ========  ================================================================

Each claim compared 125 outputs, 2,820 macro pins and 9,651 flops, latches and clock gates on each side (9,505
scan flops, the 48 spare flops among them, 5 lockup latches and 141 clock gates), 50,908 points in all. From the
output of ``make eco-proof``::

    2 data pins cut on each side
    functional: exit 0 after 0 s
    compared: 125 outputs, 2820 macro pins, 9651 and 9651 flops, latches and clock gates, 50908 and 50908 points
    2 data pins cut on each side
    scan: exit 0 after 1 s
    build/eco-proof/stand_in.v is proved equal to build/flow/13_final.v register by register outside the next
      state of cfg_rdata[0] and [1], with scan_en low and with it free

Bad copies
~~~~~~~~~~

Each copy is the new netlist with pins moved by ``tests/eco_rewire.py``. The target passes only if the claim exits
1 and the points that differ are exactly those listed. The RTL case passes if the check exits 1 and names only
``cfg_rdata[0]`` or ``[1]``.

=============  ==============  ========================================  ====  ====  =======================
Copy           Claim           Edit                                      Exit  Time  Differs at
=============  ==============  ========================================  ====  ====  =======================
``neighbour``  ``functional``  D of ``cfg_rdata[2]`` from                1     1 s   next state of
                               ``u_cfg._043_``, the a22oi in front of                ``cfg_rdata[2]``
                               its inverter
``spare``      ``functional``  ``spare_11_mux`` in front of              1     1 s   next state of
                               ``cfg_rdata[9]``, S on the ID select and              ``cfg_rdata[9]``
                               A1 on its tie
``chain``      ``scan``        scan data of ``cfg_rdata[2]`` from        1     1 s   next state of
                               ``cfg_rdata[0]``, past bit 1                          ``cfg_rdata[2]``
``uncut``      ``functional``  none, and nothing cut                     1     1 s   next state of
                                                                                     ``cfg_rdata[0]`` and
                                                                                     ``[1]``, no other point
``rtl``        RTL check       the 1.6 netlist against the patched RTL   1     55 s  ``cfg_rdata[0]``
=============  ==============  ========================================  ====  ====  =======================

The ``uncut`` copy shows that the cut is needed and that it is narrow. The RTL case took 71 and 80 s in two earlier
runs of the same target.

Runs by hand
~~~~~~~~~~~~

==================================================  ====  ========  ================================================
Run                                                 Exit  Time (s)  Result
==================================================  ====  ========  ================================================
``chain`` copy under ``functional``                 0     1         passes, so the scan claim is needed
stand-in whose bit 1 takes ``u_cfg._016_``          0     3         ``make eco-proof`` passes, since the cut hides
(``ACCEPT_READ`` alone) as its select                               the changed D logic
the same stand-in, ``make eco-proof-rtl``           1     28        differs at ``cfg_rdata[1]``
``CUT`` naming ``cfg_rdata[32]``                    5     0         "0 instances named u_cfg.cfg_rdata[32]..."
==================================================  ====  ========  ================================================

The wrong select loads 1 into bit 1 on a read of ``PORT_STATUS`` and while a read of a core register is accepted.
The netlist proof cannot see it, and the RTL check does, so the two targets must pass together before the ECO is
released.

Open items
----------

- Every result is on the stand-in. The ECO's own netlist was not proved, and ``make eco-proof``,
  ``eco-proof-fails`` and ``eco-proof-rtl`` must run on ``build/eco/13_final.v`` once it exists.
- The bad copies name nets and cells of 1.6 (``u_cfg._043_``, ``_064_``, ``_066_``, ``net52005`` and
  ``spare_11_mux``). If the ECO renames one of them, ``tests/eco_rewire.py`` stops, and if the ECO takes
  ``spare_11_mux`` the ``spare`` copy must move to another group.
- No target checks that the ECO adds, removes or resizes no cell. A cell that changes no function passes the claims.
- The next state of the two changed registers rests on the RTL check alone, which holds ``scan_en`` low and does
  not compare ``scan_out``.
- Timing, the layout checks and the testbench were not run for this record.
