# METAL-ONLY CHANGE, PROOF
# The hand-derived change (eco/metal/change.txt) applied to the base
# controller netlist and proved against the patched RTL. The netlist is read,
# never rebuilt from here, so the check never starts synthesis.
METAL_CHECK_WORK    ?= build/metal_change
METAL_CHECK_NETLIST ?= $(BUILD)/1_synth.v
METAL_CHECK_CHANGE  ?= eco/metal/change.txt
METAL_CHECK_RTL      = $(METAL_CHECK_WORK)/rtl/cfgseq_inject_ctrl.sv

.PHONY: metal-change-check metal-change-current

# The patch goes through stdout, as in eco/rtl.mk, because the work folder is a link.
$(METAL_CHECK_RTL): rtl/cfgseq_inject_ctrl.sv eco/cfgseq_inject_ctrl.patch
	@mkdir -p $(@D)
	patch -s --fuzz=0 -r - -o - rtl/cfgseq_inject_ctrl.sv < eco/cfgseq_inject_ctrl.patch > $@.partial
	mv $@.partial $@

$(METAL_CHECK_WORK)/change.txt: eco/metal/change.py
	@mkdir -p $(@D)
	$(PYTHON) eco/metal/change.py --output $@

metal-change-current: $(METAL_CHECK_WORK)/change.txt
	cmp eco/metal/change.txt $<

metal-change-check: metal-change-current $(METAL_CHECK_RTL)
	@test -f $(METAL_CHECK_NETLIST) || { echo "no $(METAL_CHECK_NETLIST), synthesize the base first"; exit 1; }
	$(PYTHON) scripts/metal_change_check.py --netlist $(METAL_CHECK_NETLIST) --change $(METAL_CHECK_CHANGE) \
	  --rtl rtl/cfgseq_pkg.sv $(METAL_CHECK_RTL) --liberty $(SLOW_LIBS) --work $(METAL_CHECK_WORK)/check
