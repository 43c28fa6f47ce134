DRC with the kit's extra rules (drc-full-03)
============================================

The layout changed again after drc-full-02 (the floorplan keeps the frozen
outline, and the shift mode's constraints changed), so the kit's full DRC
deck ran on the routed block of commit be755ca, the layout of signoff-05 and
of release 1.1. We called sign-off's drc check with the command line of
``make drc-full`` (signoff/kpiv_drc.toml, extra rules on, its own output
folder) on four cores beside the sign-off run, directly and not through
make, since a second make in the same build folder can race the first on
the stages' content stamps.

::

    signoff 1.6d: kpiv_drc (block, ihp-sg13g2)
    PASS  drc          3 of 3 items passed, 2867 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    exit 0 after 2871 s

The decks' reports hold 862 rules, as in drc-full-01 (main front end 41,
wells 9, main back end 540, extra rules 272), and no marker, as in
drc-full-02. As before, the SRAMs are checked at their outline only, and
density is left out by the check.
