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
