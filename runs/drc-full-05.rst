DRC with the kit's extra rules on release 2.1's layout (drc-full-05)
====================================================================

``make drc-full`` ran on the routed block of run r21-03, the layout that
signoff-08 recorded at both grades and that the release run rebuilt with
an equal DEF, on four cores beside the release run.

::

    signoff 1.6d: kpiv_drc (block, ihp-sg13g2); logs in /var/cache/kpiv-build/signoff-drc-full
    PASS  drc          3 of 3 items passed, 2323 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    drc-full: exit 0 after 2327 s

The deck ran 862 KLayout rules with no marker (``drc_violations`` 0), the GDS
held every shape of the database, and no cell differed, so the spare
clusters and their tie cells added no fault. As in drc-full-04, the SRAMs
are checked at their outline only, and density is left out by the check.
