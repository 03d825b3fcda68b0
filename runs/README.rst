Run records
===========

``runs.csv`` holds one line for each run that decided something, and each
such run has a short record beside it. A figure in the other documents names
the record that it comes from.

The records up to ``placement_105dd7c`` name commits of a working history
(among them ``c7374ab``, ``22f37f0``, ``11808a7``, ``0f3d54f``, ``13a7cfa`` and
``105dd7c``) that was committed again, with the same files as its last
commit, as ``128daa5`` to ``4bb0afe``. The placement of
``placement_105dd7c`` was repeated on ``4bb0afe`` and gave the same figures to
the last digit (clk WNS -209.2 ps, TNS -763,670.5 ps, 20,769 failing ends,
design area 89,665 um2), since every stage runs on pinned cores with a fixed
thread count.

``signoff.csv`` is generated: ``signoff run signoff/muleta_dpd.toml --record``
and ``signoff run signoff/muleta_dpd_eco.toml --record`` write it, a block of
rows for each revision (with ``--only``, the figures of the checks that ran), and a whole
run's record check holds the main figures within 2% of it. It is committed
as the sign-off command left it, and renewed the same way after a change
that moves a figure.
