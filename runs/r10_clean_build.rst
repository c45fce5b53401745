R10: the base revision built from a clean checkout: SIGNOFF PASS, equal to R9
===============================================================================

R10 is the whole base flow from a clean clone of commit a924ff9, in an empty
build folder, at the pinned eight threads::

    git clone <main> <checkout>; cd <checkout>; ln -s <empty folder> build
    make build/flow/6_final.odb          # synthesis to the final views
    make signoff SIGNOFF_FLAGS=--record  # views, sign-off, ECO, own checks

Synthesis to the final database and GDS took 159 minutes 50 seconds of wall
time (03:50 to 06:30 on this machine); detailed routing took 67 minutes of
that, and the repair rounds and the flavour swap most of the rest.

The same as R9
--------------

Every stage repeated R9 exactly. The stage reports under
``build/flow/reports`` (timing, area, the rounds' figures and SRAM leads, the
router's marker files, the swap list) are byte-for-byte those of R9's build;
the final DEF and netlist are the same, and so is each round's extraction
apart from its date line. R9 reused R8's stages up to detailed routing
(``r9_closure.rst``); R10 shows that a clean checkout gives that layout and
the figures that the README shows.

Sign-off
--------

``make signoff`` in that checkout built the hand-off views (equal to the
committed ``views/base``: the ``rebuilt`` check passed) and ran the whole
``signoff run signoff/cfgseq.toml --record``::

    SIGNOFF PASS cfgseq: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The list is ``r10/signoff.txt``. The lock check was not applicable there:
the clean clone lay outside the project's folder, where sign-off finds no
locked limits to compare with. R9's sign-off, from the project's folder,
passed it (``r9/signoff.txt``), and the committed limits are the same in
both. Every figure of ``report.json`` equals R9's but the bench's run time,
and the ``runs/signoff.csv`` that the run wrote is the committed one.

The ECO part of that ``make signoff`` was stopped (see ``r9_eco.rst``); the
project's own checks were then run on its own, in the same build folder at
commit e60cf4b, whose base flow and check files are those of a924ff9
(``make checks``; ``r10/own_checks.txt``).

==================== ===========================================
figure               R10 sign-off (the same as R9's)
==================== ===========================================
setup slack          +7.6 ps at SS in func; +416.0 ps in shift
hold slack           +4.1 ps at FF, +10.0 at TT, +16.8 at SS
clock slew           58.9 ps at TT
port register skew   42.2 ps
IR drop              2.03% (14.2 mV)
placed cells         51,202, utilization 59.9%
power at TT          72.1 mW
die                  284.688 x 144.720 um, 41,200.05 um2
==================== ===========================================
