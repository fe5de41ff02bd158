Full sign-off from a clean checkout
===================================

``make signoff`` was run on a fresh clone of commit 57c2a40, with an empty ``build/``,
``SIGNOFF_CORES=10`` and ``FLOW_THREADS=4``. It synthesized both levels, built each to GDS,
ran the sign-off command on the partition and then on the top, and ran the project's own
checks. It took 49 min 40 s and ended ``PASS signoff``::

    SIGNOFF PASS gharial_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS gharial_mas: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS clocks gharial_part: transition 52.9 ps at clkbuf_leaf_74_clk/A (ss func, limit 60), skew 47.1 ps (limit 60)
    PASS clocks gharial_mas: transition 52.9 ps at u_part_a0/clkbuf_leaf_74_clk/A (ss func, limit 60), skew 47.1 ps (limit 60), across the hierarchy 81.5 ps (limit 120)
    PASS flat gharial_mas: setup +4.2 ps (ss func), hold +10.1 ps (ff func)
    PASS checks
    PASS signoff

Here the record check compared each level's figures with ``runs/signoff.csv`` and passed,
so the clean build gave the same layouts as runs p7 and t4 to within the record's 2%. The
routed DEF of each level was also compared byte for byte with the working tree's and was
the same. That commit predates the stepping-B ECO, which ``make signoff`` now runs as well
(``stepping_b.rst``).
