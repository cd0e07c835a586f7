ECO_CHECK_DIR ?= build/checks/$(ECO_LEVEL)
ECO_CHECK_DATABASE := $(ECO_DIR)/orfs/results/$(PLATFORM)/olivenite_lut/eco/6_final.odb
ECO_SPARES_DEF ?= $(ECO_DIR)/final.def
ECO_SPARES_USED ?= $(ECO_DIR)/spares_used.txt
ECO_IR_REPORT ?= build/signoff/$(ECO_LEVEL)/report.json

ECO_CHECKS := equiv-$(ECO_LEVEL) check-scan-$(ECO_LEVEL) check-flat-timing-$(ECO_LEVEL) \
	check-capture-timing-$(ECO_LEVEL) check-ir-sum-$(ECO_LEVEL) check-spares-$(ECO_LEVEL) \
	check-start-state-$(ECO_LEVEL) check-four-state-$(ECO_LEVEL)

.PHONY: $(ECO_CHECKS) check-$(ECO_LEVEL) scan-description-$(ECO_LEVEL) scan-handoff-$(ECO_LEVEL)

# release 1.2 hands off this top with the unchanged slice
HANDOFF_TOP := $(ECO_LEVEL)
HANDOFF_DATABASE_$(ECO_LEVEL) = $(ECO_CHECK_DATABASE)

# the layout and scan description of the change, beside the release top's
LAYOUT_$(ECO_LEVEL) ?= $(ECO_DIR)
SCAN_DESCRIPTION_$(ECO_LEVEL) := build/$(ECO_LEVEL)/olivenite_lut.scan
CHECK_DESIGN_$(ECO_LEVEL) := designs/$(ECO_LEVEL).json
$(eval $(call scan-description,olivenite_lut,$(ECO_LEVEL)))

check-scan-$(ECO_LEVEL): $(SCAN_DESCRIPTION_lut_slice) $(SCAN_DESCRIPTION_$(ECO_LEVEL))
	$(call scan-shift,olivenite_lut,$(ECO_LEVEL))

# Flat and capture timing take the change in place of the release top. Their parasitics and
# reports go to a folder of their own, so that the release top's stay as they are.
eco-in-place = LAYOUT_olivenite_lut=$(LAYOUT_$(ECO_LEVEL)) SIGNOFF_OUT_olivenite_lut=build/signoff/$(ECO_LEVEL) CHECK_DIR=$(ECO_CHECK_DIR)

check-flat-timing-$(ECO_LEVEL):
	@$(MAKE) --no-print-directory check-flat-timing $(eco-in-place)

check-capture-timing-$(ECO_LEVEL):
	@$(MAKE) --no-print-directory check-capture-timing $(eco-in-place) CHECK_LEVELS=olivenite_lut

check-ir-sum-$(ECO_LEVEL):
	@$(MAKE) --no-print-directory check-ir-sum IR_SUM_TOP=$(ECO_IR_REPORT)

# The spare settings come from the top's config.mk, as for the flow's own spare count.
check-spares-$(ECO_LEVEL):
	@mkdir -p $(ECO_CHECK_DIR)
	@SPARE_DEF=$(ECO_SPARES_DEF) SPARE_USED=$(ECO_SPARES_USED) SPARE_LEFS="$(CHECK_LEFS_olivenite_lut)" \
	  $(MAKE) -s --no-print-directory -f flow/olivenite_lut/config.mk \
	  --eval 'spares: ; @$(PNR_EXE) -exit -no_init scripts/check_eco_spares.tcl' spares \
	  > $(ECO_CHECK_DIR)/spares.log 2>&1 \
	  || { grep '^spare check' $(ECO_CHECK_DIR)/spares.log | head -n 20; \
	       grep -q '^spare check' $(ECO_CHECK_DIR)/spares.log || tail -n 5 $(ECO_CHECK_DIR)/spares.log; exit 1; }
	@tail -n 1 $(ECO_CHECK_DIR)/spares.log

# equivalence of the routed netlist with the patched RTL
EQUIV_TOP_$(ECO_LEVEL) := olivenite_lut
EQUIV_RESULTS_$(ECO_LEVEL) := $(patsubst %/,%,$(dir $(ECO_CHECK_DATABASE)))

equiv-$(ECO_LEVEL): equiv-%:
	$(equiv-recipe)

# every own check of the change, past failures
check-$(ECO_LEVEL):
	@status=0; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status

# the release top from every start state, with its own runs
$(eval $(call start-state-checks,$(ECO_LEVEL),$(CHECK_DESIGN_$(ECO_LEVEL)),$(RTL_$(ECO_LEVEL)),\
	$(LAYOUT_lut_slice)/final.v $(LAYOUT_$(ECO_LEVEL))/final.v,\
	$(FOUR_STATE_RTL_MISSES) case=bypass_active test=bypass_active,eco-source))
