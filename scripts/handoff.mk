.PHONY: handoff-reports

# An own check's folder is taken whole once its newest verdict is newer than the layout, so that a result of an
# earlier layout never goes out.
define handoff_check
	latest=$$(grep -rlE '^(PASS|FAIL) $(2)' $(CHECKS_BUILD)/$(1) 2>/dev/null | xargs -r ls -t | head -1); \
	test -n "$$latest" || { echo "FAIL hand-off reports: no verdict of check-$(1) in $(CHECKS_BUILD)/$(1)"; exit 1; }; \
	test $$latest -nt $(HANDOFF_RESULTS)/6_final.def \
	  || { echo "FAIL hand-off reports: $$latest is older than $(HANDOFF_RESULTS)/6_final.def"; exit 1; }; \
	rm -rf $(HANDOFF)/checks/$(1) && mkdir -p $(HANDOFF)/checks && cp -r $(CHECKS_BUILD)/$(1) $(HANDOFF)/checks/$(1); \
	echo "$$latest: $$(grep -hE '^(PASS|FAIL) $(2)' $$latest)"
endef

handoff-reports: scripts/pad_list.py scripts/handoff_timing.py scripts/handoff_ir.py
	mkdir -p $(HANDOFF)

# pad list
	timeout 900 python3 scripts/pad_list.py --def $(HANDOFF_RESULTS)/6_final.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef --spec doc/specification.rst \
	  --seal-ring $(HANDOFF_RESULTS)/6_seal_ring.gds --csv $(HANDOFF)/$(DESIGN_NAME)_pads.csv \
	  --rst $(HANDOFF)/$(DESIGN_NAME)_pads.rst

# sign-off timing by mode and corner
	rm -rf $(HANDOFF)/timing
	timeout 900 python3 scripts/handoff_timing.py --signoff $(SIGNOFF_OUT) --config $(HANDOFF_CONFIG) \
	  --spec doc/specification.rst --def $(HANDOFF_RESULTS)/6_final.def --out $(HANDOFF)/timing

# clock insertion and board budgets
	$(call handoff_check,insertion,insertion)
	$(call handoff_check,budget,board budgets)

# static drop on the workload
	rm -rf $(HANDOFF)/ir
	timeout 900 python3 scripts/handoff_ir.py --signoff $(SIGNOFF_OUT) --def $(HANDOFF_RESULTS)/6_final.def \
	  --pads $(HANDOFF)/$(DESIGN_NAME)_pads.csv --out $(HANDOFF)/ir
