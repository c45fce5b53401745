ECO revision views
==================

Generated files: ``make views REV=eco ECO=build/ecoP BUILD=build/r9`` built
them from the final build of run R9f (the barrier-rule ECO on R9's layout,
``runs/r9f_eco.rst``), and ``make views-commit REV=eco`` copied them here.
That layout is **not signed off**: it misses setup by 46.2 ps at SS on two
registers of the injection controller (``signoff/pending``), so these views
describe a revision that a top may not yet use. The generators are
``flow/views.mk`` and the scripts it names. Sign-off's ``rebuilt`` check
compares them with a fresh build (``signoff/cfgseq_eco.toml``,
``[[rebuilt]]``). GDS, netlist and SPEF are built by ``make views REV=eco``
and not committed.
