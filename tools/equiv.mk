EQUIV_TOOLS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

EQUIV_LEVELS := lut_slice olivenite_lut
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 900
EQUIV_CLOCKS_lut_slice := clk
EQUIV_CLOCKS_olivenite_lut := clk reg_clk
EQUIV_MACROS_lut_slice := RM_IHPSG13_1P_256x64_c2_bm_bist
EQUIV_MACROS_olivenite_lut := RM_IHPSG13_1P_64x64_c2_bm_bist
EQUIV_SCAN_OUTPUTS := scan_out

# The chains of the top run through the slices, whose scan_in pins the RTL ties low. They are tied low in
# the netlist copy as well, which holds because the slice check proves that scan_in is unused at scan_en 0.
EQUIV_BOX_SCAN_INPUTS_olivenite_lut := lut_slice/scan_in

# complete stage databases, latest first
EQUIV_STAGES := 6_final 5_route 4_cts 3_place 2_floorplan

equiv-empty :=
equiv-space := $(equiv-empty) $(equiv-empty)
equiv-comma := ,
equiv-list = $(subst $(equiv-space),$(equiv-comma)$(equiv-space),$(strip $(1)))
# A level may be held in a folder other than its top module's name, with its stage databases elsewhere
# (EQUIV_TOP_LEVEL and EQUIV_RESULTS_LEVEL). Clocks, macros and box pins then follow the module.
equiv-top = $(or $(EQUIV_TOP_$(1)),$(1))
equiv-databases = $(foreach stage,$(EQUIV_STAGES),$(or $(EQUIV_RESULTS_$(1)),$(call PNR_RESULTS,$(1)))/$(stage).odb)

# EQUIV_NETLIST=FILE, a netlist or a database, stands in for the flow output
equiv-%: flow_netlist = $(firstword $(EQUIV_NETLIST) $(wildcard build/$*/final.v $(call equiv-databases,$*)))
equiv-%: folder = $(or $(realpath build),$(error build is missing))/equiv/$*
equiv-%: top = $(call equiv-top,$*)
equiv-%: liberty = $(realpath $(KIT_DIR))/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(EQUIV_MACROS_$(top)),$(realpath $(KIT_DIR))/sram/lib/$(macro)_slow_1p08V_125C.lib)

# Reference without the scan outputs, a netlist copy without physical-only cells and scan outputs, and
# only exit 0 is a proof. The recipe stands apart so that a level of another makefile can take it by a
# static pattern rule of its own.
define equiv-recipe
	@test -n "$(flow_netlist)" || { echo "equiv-$*: no final.v and no database of the flow"; exit 1; }
	@$(if $(EQUIV_NETLIST),true,for database in $(call equiv-databases,$*); do \
	  if [ $$database -nt $(flow_netlist) ]; then echo "equiv-$*: $(flow_netlist) is older than $$database"; exit 1; fi; \
	done)
	@echo "equiv-$*: $(flow_netlist)"
	rm -rf $(folder) && mkdir -p $(folder)/in
	$(SYNTH) ref --top $(top) --threads $(EQUIV_THREADS) $(foreach file,$(liberty),--lib $(file)) \
	  $(foreach module,$(BLACKBOXES_$(top)),--blackbox $(module)) \
	  $(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port)) \
	  -o $(folder)/in/reference.v --findings $(folder)/reference.findings $(RTL_$*) \
	  > $(folder)/reference.log 2>&1 || { tail -n 20 $(folder)/reference.log; exit 1; }
	$(if $(filter %.odb,$(flow_netlist)), \
	  EQUIV_DATABASE=$(flow_netlist) EQUIV_OUTPUT=$(folder)/in/flow.v \
	  $(PNR_EXE) -exit $(EQUIV_TOOLS)/equiv/write_netlist.tcl > $(folder)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(folder)/write_netlist.log; exit 1; }, \
	  cp $(flow_netlist) $(folder)/in/flow.v)
	python3 $(EQUIV_TOOLS)/equiv/strip_scan.py $(folder)/in/flow.v $(folder)/in/netlist.v $(top) \
	  $(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove $(port)) \
	  $(foreach pin,$(EQUIV_BOX_SCAN_INPUTS_$(top)),--tie $(pin)) \
	  --boxes $(folder)/in/reference.v.boxes
	cp -r build/$*/stages $(folder)/in/stages
	sed -e 's|@TOP@|$(top)|' \
	  -e "s|@LIBERTY@|$(call equiv-list,$(foreach file,$(liberty),'$(file)'))|" \
	  -e 's|@CLOCKS@|$(call equiv-list,$(EQUIV_CLOCKS_$(top)))|' \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  $(EQUIV_TOOLS)/equiv/job.yaml.in > $(folder)/job.yaml
	@start=$$(date +%s); \
	$(call check-equivalence,$(folder),job.yaml) > $(folder)/run.log 2>&1; status=$$?; \
	grep -h 'Verdict' $(folder)/run.log || tail -n 20 $(folder)/run.log; \
	echo "equiv-$*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0
endef

.PHONY: $(addprefix equiv-,$(EQUIV_LEVELS))
$(addprefix equiv-,$(EQUIV_LEVELS)): equiv-%:
	$(equiv-recipe)

# A level's synthesized netlist against that of an earlier release (EQUIV_GOLDEN=FILE), register by
# register, with macros and slices compared at their pins. It shows that a change of the RTL left the
# function of the level as it was. A clock gate that only one release has leaves its registers without
# a partner, and the run ends with no answer. EQUIV_CLOCK_GATES=as_enables then reads every library
# clock gate as the enable of the registers behind it, so those registers are compared with the
# gate's enable in their next state. The job's report lists the points that differ by module.
EQUIV_CLOCK_GATES ?= as_cells
EQUIV_BOX_VIEWS_olivenite_lut = build/lut_slice/views/lut_slice_slow.lib
equiv-release-%: folder = $(or $(realpath build),$(error build is missing))/equiv/release_$*
equiv-release-%: liberty = $(realpath $(KIT_DIR))/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(EQUIV_MACROS_$*),$(realpath $(KIT_DIR))/sram/lib/$(macro)_slow_1p08V_125C.lib) \
	$(realpath $(EQUIV_BOX_VIEWS_$*))

.PHONY: $(addprefix equiv-release-,$(EQUIV_LEVELS))
$(addprefix equiv-release-,$(EQUIV_LEVELS)): equiv-release-%: build/%/synth.v
	@test -f "$(EQUIV_GOLDEN)" || { echo "equiv-release-$*: EQUIV_GOLDEN names no netlist"; exit 1; }
	rm -rf $(folder) && mkdir -p $(folder)/in
	cp $(EQUIV_GOLDEN) $(folder)/in/golden.v
	cp build/$*/synth.v $(folder)/in/candidate.v
	printf '%s\n' 'input_paths: [in/golden.v, in/candidate.v]' 'verilog_design1_top: $*' 'verilog_design2_top: $*' \
	  "liberty_files: [$(call equiv-list,$(foreach file,$(liberty),'$(file)'))]" 'registers: paired' \
	  'clock_gates: $(EQUIV_CLOCK_GATES)' 'clock: [$(call equiv-list,$(EQUIV_CLOCKS_$*))]' \
	  'budget_wall_s: $(EQUIV_BUDGET_S)' 'threads: $(EQUIV_THREADS)' 'report_json: report.json' \
	  'log_file: eqcheck.log' 'max_reported_differences: 5000' > $(folder)/job.yaml
	@cd $(folder) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -E 'Verdict|diagnosis' run.log || tail -n 20 run.log; \
	python3 $(abspath $(EQUIV_TOOLS))/equiv/differences.py report.json; \
	echo "equiv-release-$*: exit $$status"; \
	test $$status -eq 0
