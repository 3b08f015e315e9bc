move-1: release 1.2 and 1.3 built from their own tree
=====================================================

The tree that builds releases 1.2 and 1.3 (RTL, model, vectors, testbench,
constraints, flow scripts and settings, the freeze patches and ECO scripts,
their sign-off configurations and views) was copied unchanged from commit
``3c25e3d`` into ``release/1.2/`` (commit ``fed62f3``), so that the head can
move on to the two-lane part. The release builds from inside that folder,
where every relative path that reaches its databases is what it was:
``make release-signoff`` runs ``make -C release/1.2 signoff``, and
``release/1.2/build`` is a link to ``build/release-1.2``, made by
``make release-link``. ``release/1.2/runs`` links to the project's ``runs/``,
so the release's ``--record`` runs still write ``runs/signoff.csv``.

Checksums before the move
-------------------------

A clean clone of ``3c25e3d`` ran ``make freeze-eco`` from an empty build
folder (the whole release 1.2 flow at its pinned 8 threads, then the release
1.3 patch and its route), in 92 minutes beside the run below. Its 15 release
1.2 DEFs (``2_1_scan`` to ``6_final``) and the two release 1.3 ECO DEFs
(``5_eco_connect`` and the patched ``6_final``) are in
``runs/release-1.2-defs.sha256``.

Build after the move
--------------------

The head at ``fed62f3`` ran ``make -C release/1.2 freeze-eco`` into the empty
``build/release-1.2`` in 89 minutes. ``make release-checksums`` compares::

    release-checksums: 17 DEFs equal runs/release-1.2-defs.sha256

The comparison fails on a changed list (one digit of the ``6_final.def`` hash
altered in a copy)::

    flow/6_final.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match

Content stamps
--------------

``tests/release_stamps.sh`` compares the SHA-256 of every file of
``release/1.2`` (the build link and the runs link aside, the links recorded by
target) with ``release/1.2.sha256``, 168 entries, and CI runs it
(``make release-stamps``). One appended line in
``release/1.2/flow/settings.tcl`` made it fail::

    release-stamps: the release 1.2 tree differs from release/1.2.sha256 ('<' committed, '>' now):
    64c64
    < 9a347c452dd54f9168fcb8cce526337662e4dc32176bc0adf34619fd11b315d5  ./flow/settings.tcl
    ---
    > e4bb0f3c0a35c6cd3b9f685cf07954052e273881a5e6afb0af7ec1c97f9c52dc  ./flow/settings.tcl
    release-stamps: 0 passed, 1 failed

Release 1.2's early run on its synthesized netlist (``make release-early``,
the CI step) gave ``SIGNOFF PARTIAL orsay_eq: 3 passed`` (sdc, constrained,
exceptions). Run from inside ``release/1.2``, the signoff command finds no
lock folder beside that tree and reports the lock check as not applicable;
the locked ``orsay_eq.limits.toml`` is compared at the project's root, where
the derivative's runs check every locked file, and the release's copy is held
to it by the content stamps.

Not run here: the sign-off of both released levels from this tree. That is
part of ``make signoff``, recorded with release 1.4.
