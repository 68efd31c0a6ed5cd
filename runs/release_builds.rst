Releases 1.0 and 1.1 from their release commit
==============================================

Once the tree held the 1.1 function in ``rtl/`` and ``tb/``, releases 1.0 and 1.1 were no longer built from it.
``make release`` exports commit fb682e2, which holds both as released, whole from git into
``build/release-fb682e2`` and runs that commit's own ``make layout RELEASE=1.1`` there. That builds the 1.0 layout in
``build/flow`` of the export and the ECO of 1.1 on it in ``build/eco``.

We ran it once, at commit b2b44df of the tree, on an empty build folder. It took about four minutes. The routed
database of 1.1 has the md5 sum that the hand-off record of release 1.1 gives for the database that was signed off and
handed off (Timing views at three corners). The final DEF is written from that database by the same stage.

=====================================  ====================================  =====================================
File                                   md5 sum of the export's build         Released
=====================================  ====================================  =====================================
``build/eco/13_final.odb`` (1.1)       ``41661125d1e3a1df624675f74e9d2180``  ``41661125d1e3a1df624675f74e9d2180``
``build/eco/13_final.def`` (1.1)       ``cf85009cbec52085a37371094d528bb2``  not recorded at release
``build/eco/13_final.v`` (1.1)         ``94e8cdd248297c6799dbaafa00f2708e``  not recorded at release
``build/flow/13_final.odb`` (1.0)      ``f6792adb41888ff426ce9e2471bced67``  not recorded at release
=====================================  ====================================  =====================================

The 1.1 final DEF of the export is the start of the sign-off frozen check of release 1.2, which holds ports, pin
shapes, pin order and outline. Run on the first layout of the 1.2 tree, that check passed with no change in any of the
four (``signoff run signoff/swf_1_2.toml --only frozen``).

An abstract DEF with the outline, rows, tracks and pins alone was tried as the start first. The check stopped on it
with ``start.v holds no cell in swf_top``, so the whole final DEF of 1.1 is the start instead, and ``make signoff``
builds it with ``make release RELEASE=1.1`` before the sign-off run.

Release 1.2 from its release commit
-----------------------------------

Once the tree moved on to release 1.3, release 1.2 is built the same way. ``make release RELEASE=1.2`` exports
commit 6fa88db, the commit that the 1.2 README and its release run name, into ``build/release-6fa88db`` and runs
that commit's own ``make layout`` there. ``RELEASE=1.1`` and ``RELEASE=1.0`` still export fb682e2.

We ran it once, at commit 824567c of the tree, on an empty export folder. It took 5 minutes 22 seconds. The final
files equal those of the layout that release 1.2 signed off and handed off: the database has the md5 sum that the
1.2 view record gives for the database that the views were written from, and the DEF has the sha256 sum that the
report of the 1.2 release run gives for its input ``build/flow/13_final.def``
(``eab37cde5aaaf04903cfc0509be29f43f84a9f1e05c9a9a7facccdedeb016b6d``). The GDS does not equal the one that the
release run read (sha256 ``3a1a656a...`` against ``2442fb51...``). We have not looked into why, and take the DEF and
database, from which the GDS is merged, as the release's layout.

=====================================  ====================================  =====================================
File                                   md5 sum of the export's build         Released
=====================================  ====================================  =====================================
``build/flow/13_final.odb`` (1.2)      ``8bb333eaeb16646e704df7e1e7739767``  ``8bb333eaeb16646e704df7e1e7739767``
``build/flow/13_final.def`` (1.2)      ``0a33e71ad77a7cb5ba61e878e5d67dde``  ``0a33e71ad77a7cb5ba61e878e5d67dde``
=====================================  ====================================  =====================================

This final DEF is the start of the frozen check of release 1.3 (ports, pin shapes, pin order and outline), and the
bad case of the clock report, which must find ``clk_core`` spread 0.886 ns over every sink at the slow corner.

Rebuilt from a clean clone of c47e65b
-------------------------------------

With the tree at commit c47e65b (release 1.3 in its release and density configurations), each release was built
again on an empty build folder in clean clones: ``make release RELEASE=1.1`` (379 s) and then ``make release
RELEASE=1.0`` (213 s, the same export, nothing left to build but its picture) in one clone, and ``make release
RELEASE=1.2`` (291 s) as a step of ``make signoff`` in another. Every file of the tables above came out with the
same md5 sum: ``build/eco/13_final.odb`` ``41661125...``, ``build/eco/13_final.def`` ``cf85009c...`` and
``build/flow/13_final.odb`` ``f6792adb...`` of fb682e2, and ``build/flow/13_final.odb`` ``8bb333ea...`` and
``build/flow/13_final.def`` ``0a33e71a...`` of 6fa88db.

At aa1a495, with 1.4 in the tree and ``make release`` passing the release commit to the export's own make, ``make
release RELEASE=1.2`` and ``make release RELEASE=1.1`` in a clean clone again gave ``8bb333ea...`` and ``0a33e71a...``
(1.2), ``41661125...``, ``cf85009c...`` and ``f6792adb...`` (1.1 and the 1.0 database under it). ``make release
RELEASE=1.3`` ran as a step of ``make signoff`` in the clean clone of e20ba33 and built the 1.3 final DEF of its
release run (md5 ``4a0859645a07b0f5eeb90244e4e2db1c``), which that run's frozen check took as its start.
