DRC with the kit's extra rules on release 2.2's layout (drc-full-06)
====================================================================

``make drc-full`` ran on the changed layout of release 2.2
(build/kpiv/outlier_irq/kpiv.gds, the layout of signoff-10), on four cores
beside the release run and a mutant build.

::

    signoff 1.6d: kpiv_drc (block, ihp-sg13g2); logs in /var/cache/kpiv-build/signoff-drc-full
    PASS  drc          3 of 3 items passed, 2339 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    drc-full: exit 0 after 2344 s

No marker (``drc_violations`` 0), so the change's new wires near the west
edge and the spare cells joined to them added no fault. As in drc-full-05,
the SRAMs are checked at their outline only, and density is left out by the
check. The rule count of the deck was not read from this run's logs.
