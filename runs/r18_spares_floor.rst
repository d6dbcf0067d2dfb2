r18: closing run with 50 spare groups and a 40 ps skew bound, failed
====================================================================

``make signoff SIGNOFF_RECORD=1 RUN=r18`` on a clean checkout of commit
56acaee, eight threads. The spare stage held 50 groups, and the tree builder
had a skew bound of 40 ps (run r15). The sign-off command failed one check::

    FAIL  clocks       14 of 16 items passed, 1946 s
            fail slew/func/TT: 62.734 ps (at most 60), u_cache.u_tags.tag[456]$_DFFE_PP_/CLK; 41 of 15879 pins over
    SIGNOFF FAIL hamilton_wrp (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, record

The rest passed, with setup +71.6 ps at SS, hold +4.3 ps at FF, 5.09 mW of
clock power and 114.24 mW in all. The 41 registers sit behind stage gates
that the builder had sized down to ICGx2 (948 of the 1,155 gates of both
clocks), and ICGx2 was not in the slew repair's list of gates, so the repair
could not enlarge them. Their clock nets carry 14 to 17 registers each, the
load that the plan sized for an ICGx4. The clock power came in under r17's
mostly because of those small gates, so it is not a figure of a legal tree.

``make hold_report`` on the same layout gave 1,227 hold buffers into the
SRAMs, 275 on shift links and 1,007 on other paths (r17: 855, 194, 764). All
ten macro taps hung on one root net at 150 ps, up to 99 um from banks 5 to
7, which were clocked only 5 to 20 ps ahead of their registers at SS.

With every gate of the kit in the repair's list, the tree stage on the same
placement resized 1,304 drivers and its estimate rose to 6.57 mW for both
clocks, over the release's target. The flow went back to r17's tree and
spare stage (commit e15e15e), and the record of this run was not kept.
