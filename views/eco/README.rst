ECO revision views
==================

Generated files: ``make views-commit REV=eco ECO=build/ecoB2
ECO_WORK=build/ecoB2_work BUILD=build/r9`` built them from the final build of
run R9g (the barrier-rule ECO on R9's layout, ``runs/r9g_eco.rst``) and
copied them here. That layout passes sign-off of ``signoff/cfgseq_eco.toml``
(setup +5.9 ps at SS in func, hold +4.1 ps at FF). The generators are
``flow/views.mk`` and the scripts it names. Sign-off's ``rebuilt`` check
compares them with a fresh build (``signoff/cfgseq_eco.toml``,
``[[rebuilt]]``). GDS, netlist and SPEF are built by ``make views REV=eco``
and not committed.
