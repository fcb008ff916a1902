PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 7
VARIANT ?= base
WORK_HOME := $(PROJECT)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/zinnia_vrf/$(VARIANT)
REPORTS := $(WORK_HOME)/reports/asap7/zinnia_vrf/$(VARIANT)
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit

# the RTL of rtl/ is frozen, and the ECO's changes to it are patches in eco/, which make applies in name order to
# a copy: build/rtl is the design's RTL for the flow, the checks and sign-off. Each call of make makes the copy
# again when the content of rtl/ or eco/ has changed (scripts/eco_rtl.sh).
DESIGN_RTL := $(PROJECT)/build/rtl
eco_rtl_failed := $(shell $(PROJECT)/scripts/eco_rtl.sh $(DESIGN_RTL) || echo failed)
$(if $(eco_rtl_failed),$(error the design's RTL could not be made in $(DESIGN_RTL)))
RTL ?= $(sort $(wildcard $(DESIGN_RTL)/*.sv))
CONSTRAINTS := $(addprefix $(PROJECT)/constraints/,zinnia_vrf_func.sdc zinnia_vrf_flow.sdc)

# the platform overwrites DONT_USE_CELLS, so it is given on the command line. DFFHQx4 has no scan
# twin, and SDF and ICG cells are kept out of synthesis, which maps neither.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_R
SYNTH_DONT_USE := $(PLATFORM_DONT_USE) SDF* ICG*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) VERILOG_FILES='$(RTL)'

# a stage is redone when the content of its inputs changes, whatever their dates. Each stamp is named
# by the hash of its inputs and of the stage before it.
hash = $(shell (cat $(1) && echo '$(2)') | sha256sum | cut -c1-16)
synth_hash := $(call hash,$(RTL) $(CONSTRAINTS) $(PROJECT)/flow/config.mk $(PROJECT)/flow/synth.mk,$(SYNTH_DONT_USE) $(notdir $(RTL)))
floorplan_hash := $(call hash,$(addprefix $(PROJECT)/flow/,floorplan.mk floorplan_size.tcl floorplan_plan.tcl pins.tcl macros.tcl scan_replace.tcl pdn.tcl layer_rc.tcl),$(synth_hash) $(PLATFORM_DONT_USE))
place_hash := $(call hash,$(addprefix $(PROJECT)/flow/,place.mk scan_stitch.tcl global_connect.tcl),$(floorplan_hash))
cts_hash := $(call hash,$(addprefix $(PROJECT)/flow/,cts.mk cts.tcl clear_srams.tcl clock_arrival.tcl port_skew.tcl),$(place_hash))
grt_hash := $(call hash,$(addprefix $(PROJECT)/flow/,route.mk grt_layers.tcl grt_repair.tcl clear_srams.tcl global_connect.tcl),$(cts_hash))
route_hash := $(call hash,$(addprefix $(PROJECT)/flow/,route.mk route_fill.tcl),$(grt_hash))
eco_hash := $(call hash,$(addprefix $(PROJECT)/flow/,eco.mk eco_extract.tcl eco.tcl eco_common.tcl grt_layers.tcl global_connect.tcl),$(route_hash))
eco_hold_hash := $(call hash,$(addprefix $(PROJECT)/flow/,eco_hold.mk eco_hold.tcl eco_common.tcl route_violations.tcl grt_layers.tcl global_connect.tcl),$(eco_hash))
final_hash := $(call hash,$(addprefix $(PROJECT)/flow/,final.mk),$(eco_hold_hash))

# the design's RTL alone, for sign-off runs outside make
.PHONY: rtl
rtl:
	@ls $(RTL) > /dev/null

.PHONY: synth floorplan place cts grt route eco eco-hold final ci-place floorplan-check floorplan-check-cases place-reports clean-flow

synth: $(RESULTS)/synth.$(synth_hash).stamp
floorplan: $(RESULTS)/floorplan.$(floorplan_hash).stamp
place: $(RESULTS)/place.$(place_hash).stamp
cts: $(RESULTS)/cts.$(cts_hash).stamp
grt: $(RESULTS)/grt.$(grt_hash).stamp
route: $(RESULTS)/route.$(route_hash).stamp
eco: $(RESULTS)/eco.$(eco_hash).stamp
eco-hold: $(RESULTS)/eco_hold.$(eco_hold_hash).stamp
final: $(RESULTS)/final.$(final_hash).stamp

$(RESULTS)/synth.$(synth_hash).stamp:
	@test -n "$(RTL)" || (echo "no RTL in $(PROJECT)/rtl" && false)
	rm -f $(RESULTS)/*.stamp
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(RESULTS)/floorplan.$(floorplan_hash).stamp: | $(RESULTS)/synth.$(synth_hash).stamp
	rm -f $(RESULTS)/floorplan.*.stamp $(RESULTS)/place.*.stamp $(RESULTS)/cts.*.stamp $(RESULTS)/grt.*.stamp $(RESULTS)/route.*.stamp $(RESULTS)/eco.*.stamp $(RESULTS)/eco_hold.*.stamp $(RESULTS)/final.*.stamp
	$(ORFS) DONT_USE_CELLS='$(PLATFORM_DONT_USE)' do-floorplan
	touch $@

$(RESULTS)/place.$(place_hash).stamp: | $(RESULTS)/floorplan.$(floorplan_hash).stamp
	rm -f $(RESULTS)/place.*.stamp $(RESULTS)/cts.*.stamp $(RESULTS)/grt.*.stamp $(RESULTS)/route.*.stamp $(RESULTS)/eco.*.stamp $(RESULTS)/eco_hold.*.stamp $(RESULTS)/final.*.stamp
	$(ORFS) DONT_USE_CELLS='$(PLATFORM_DONT_USE)' do-place
	touch $@

# the tree is built by flow/cts.tcl in place of the flow's own step, which has no hook between the
# tree and its legalization
$(RESULTS)/cts.$(cts_hash).stamp: | $(RESULTS)/place.$(place_hash).stamp
	rm -f $(RESULTS)/cts.*.stamp $(RESULTS)/grt.*.stamp $(RESULTS)/route.*.stamp $(RESULTS)/eco.*.stamp $(RESULTS)/eco_hold.*.stamp $(RESULTS)/final.*.stamp $(RESULTS)/4_1_cts.odb
	$(ORFS) DONT_USE_CELLS='$(PLATFORM_DONT_USE)' run RUN_SCRIPT=$(PROJECT)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(ORFS) do-4_cts
	touch $@

# global route with its repair, saved on its own so that the detailed route can be judged from it
$(RESULTS)/grt.$(grt_hash).stamp: | $(RESULTS)/cts.$(cts_hash).stamp
	rm -f $(RESULTS)/grt.*.stamp $(RESULTS)/route.*.stamp $(RESULTS)/eco.*.stamp $(RESULTS)/eco_hold.*.stamp $(RESULTS)/final.*.stamp
	$(ORFS) DONT_USE_CELLS='$(PLATFORM_DONT_USE)' do-5_1_grt
	touch $@

$(RESULTS)/route.$(route_hash).stamp: | $(RESULTS)/grt.$(grt_hash).stamp
	rm -f $(RESULTS)/route.*.stamp $(RESULTS)/eco.*.stamp $(RESULTS)/eco_hold.*.stamp $(RESULTS)/final.*.stamp
	$(ORFS) DONT_USE_CELLS='$(PLATFORM_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# the eco writes the database that the flow's fill step would copy, so the final stage starts at the report
$(RESULTS)/eco.$(eco_hash).stamp: | $(RESULTS)/route.$(route_hash).stamp
	rm -f $(RESULTS)/eco.*.stamp $(RESULTS)/eco_hold.*.stamp $(RESULTS)/final.*.stamp
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) DONT_USE_CELLS='$(PLATFORM_DONT_USE)' run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(RESULTS)/6_1_fill.odb $(RESULTS)/5_4_eco.odb
	touch $@

# a second round on the eco's routed result, for hold alone, routing only the nets of new and moved cells
$(RESULTS)/eco_hold.$(eco_hold_hash).stamp: | $(RESULTS)/eco.$(eco_hash).stamp
	rm -f $(RESULTS)/eco_hold.*.stamp $(RESULTS)/final.*.stamp
	$(ORFS) DONT_USE_CELLS='$(PLATFORM_DONT_USE)' run RUN_SCRIPT=$(PROJECT)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold
	touch $@

$(RESULTS)/final.$(final_hash).stamp: | $(RESULTS)/eco_hold.$(eco_hold_hash).stamp
	rm -f $(RESULTS)/final.*.stamp
	$(ORFS) DONT_USE_CELLS='$(PLATFORM_DONT_USE)' do-6_final.sdc do-6_report do-gds
	touch $@

# hand-off views
# the SPEF comes from the func session and is read by the others. Each corner's timing model needs a session
# of its own, because a second corner in the same session takes the first one's clock-to-output.
VIEWS := $(PROJECT)/build/views
VIEWS_RUN = $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/views.tcl VIEWS_DB=$(RESULTS)/6_final.odb VIEWS_OUT=$(VIEWS)
views_hash := $(call hash,$(PROJECT)/flow/views.tcl $(PROJECT)/flow/sdc_without.tcl $(addprefix $(PROJECT)/constraints/,zinnia_vrf_func.sdc zinnia_vrf_shift.sdc),$(final_hash))

.PHONY: views
views: $(RESULTS)/views.$(views_hash).stamp

$(RESULTS)/views.$(views_hash).stamp: | $(RESULTS)/final.$(final_hash).stamp
	rm -rf $(VIEWS)
	rm -f $(RESULTS)/views.*.stamp
	$(VIEWS_RUN) VIEWS_MODE=func RUN_LOG_NAME_STEM=views_func
	$(VIEWS_RUN) VIEWS_MODE=shift RUN_LOG_NAME_STEM=views_shift
	$(VIEWS_RUN) VIEWS_CORNER=WC RUN_LOG_NAME_STEM=views_ss
	$(VIEWS_RUN) VIEWS_CORNER=BC RUN_LOG_NAME_STEM=views_ff
	cp $(RESULTS)/6_final.gds $(VIEWS)/zinnia_vrf.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/zinnia_vrf.v
	touch $@

# the views as another tool reads them: the LEF on the routed database's technology, the netlist's ports, the
# timing models in OpenSTA under a top and in Yosys, each mode's SDC in OpenSTA on the netlist with the SPEF, and
# the GDS in KLayout. VIEWS_CHECK_DIR names another folder of views, VIEWS_CHECK_DB the database they came from.
VIEWS_CHECK_DIR ?= $(VIEWS)
VIEWS_CHECK_OUT ?= $(PROJECT)/build/checks/views
VIEWS_CHECK_DB ?= $(RESULTS)/6_final.odb
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
.PHONY: views-check views-check-run views-check-cases views-check-cases-run
views-check-run:
	rm -rf $(VIEWS_CHECK_OUT)
	mkdir -p $(VIEWS_CHECK_OUT)
	status=0; \
	for corner in ss ff; do \
		yosys -q -l $(VIEWS_CHECK_OUT)/yosys_$$corner.log -p "read_liberty -lib $(VIEWS_CHECK_DIR)/zinnia_vrf_$$corner.lib; \
			write_verilog -blackboxes $(VIEWS_CHECK_OUT)/zinnia_vrf_$${corner}_yosys.v" || status=1; \
	done; \
	VIEWS_PART=layout VIEWS_DIR=$(VIEWS_CHECK_DIR) VIEWS_DB=$(VIEWS_CHECK_DB) \
		openroad -no_init -exit $(PROJECT)/scripts/check_views.tcl || status=1; \
	VIEWS_PART=timing VIEWS_DIR=$(VIEWS_CHECK_DIR) VIEWS_YOSYS_SS=$(VIEWS_CHECK_OUT)/zinnia_vrf_ss_yosys.v \
		VIEWS_YOSYS_FF=$(VIEWS_CHECK_OUT)/zinnia_vrf_ff_yosys.v VIEWS_WORK=$(VIEWS_CHECK_OUT) \
		sta -no_init -exit $(PROJECT)/scripts/check_views.tcl || status=1; \
	for mode in func shift; do \
		VIEWS_PART=$$mode VIEWS_DIR=$(VIEWS_CHECK_DIR) VIEWS_WORK=$(VIEWS_CHECK_OUT) VIEWS_PLATFORM=$(VIEWS_PLATFORM) \
			sta -no_init -exit $(PROJECT)/scripts/check_views.tcl || status=1; \
	done; \
	klayout -b -r $(PROJECT)/scripts/check_views_gds.py -rd gds=$(VIEWS_CHECK_DIR)/zinnia_vrf.gds \
		-rd lef=$(VIEWS_CHECK_DIR)/zinnia_vrf.lef -rd layer_map=$(VIEWS_PLATFORM)/KLayout/asap7.lyt || status=1; \
	exit $$status
views-check: views
	$(MAKE) views-check-run

# each bad folder of views holds the good views but one file, and must fail the check named here and no other.
# VIEWS_CASES_FROM names another folder of good views.
VIEWS_CASES := $(PROJECT)/build/checks/views_cases
VIEWS_CASES_FROM ?= $(VIEWS)
VIEWS_FILES := zinnia_vrf.lef zinnia_vrf.v zinnia_vrf_ss.lib zinnia_vrf_ff.lib zinnia_vrf_func.sdc zinnia_vrf_shift.sdc \
	zinnia_vrf.spef zinnia_vrf.gds
VIEWS_CASE_NAMES := ff_from_ss lef_missing_pin sdc_missing_input_delay spef_missing_net gds_missing_label
views-check-cases: views
	$(MAKE) views-check-cases-run
views-check-cases-run:
	rm -rf $(VIEWS_CASES)
	for case in $(VIEWS_CASE_NAMES); do \
		mkdir -p $(VIEWS_CASES)/$$case; \
		for file in $(VIEWS_FILES); do \
			ln -s $(VIEWS_CASES_FROM)/$$file $(VIEWS_CASES)/$$case/; \
		done; \
	done
	rm $(VIEWS_CASES)/ff_from_ss/zinnia_vrf_ff.lib
	sed -f $(PROJECT)/tests/cases/views_ff_from_ss.sed $(VIEWS_CASES_FROM)/zinnia_vrf_ss.lib > $(VIEWS_CASES)/ff_from_ss/zinnia_vrf_ff.lib
	rm $(VIEWS_CASES)/lef_missing_pin/zinnia_vrf.lef
	sed -f $(PROJECT)/tests/cases/views_lef_missing_pin.sed $(VIEWS_CASES_FROM)/zinnia_vrf.lef > $(VIEWS_CASES)/lef_missing_pin/zinnia_vrf.lef
	! cmp -s $(VIEWS_CASES_FROM)/zinnia_vrf.lef $(VIEWS_CASES)/lef_missing_pin/zinnia_vrf.lef
	rm $(VIEWS_CASES)/sdc_missing_input_delay/zinnia_vrf_func.sdc
	sed -f $(PROJECT)/tests/cases/views_sdc_missing_input_delay.sed $(VIEWS_CASES_FROM)/zinnia_vrf_func.sdc \
		> $(VIEWS_CASES)/sdc_missing_input_delay/zinnia_vrf_func.sdc
	! cmp -s $(VIEWS_CASES_FROM)/zinnia_vrf_func.sdc $(VIEWS_CASES)/sdc_missing_input_delay/zinnia_vrf_func.sdc
	rm $(VIEWS_CASES)/spef_missing_net/zinnia_vrf.spef
	sed -f $(PROJECT)/tests/cases/views_spef_missing_net.sed $(VIEWS_CASES_FROM)/zinnia_vrf.spef > $(VIEWS_CASES)/spef_missing_net/zinnia_vrf.spef
	! cmp -s $(VIEWS_CASES_FROM)/zinnia_vrf.spef $(VIEWS_CASES)/spef_missing_net/zinnia_vrf.spef
	rm $(VIEWS_CASES)/gds_missing_label/zinnia_vrf.gds
	klayout -b -r $(PROJECT)/tests/cases/views_gds_missing_label.py -rd gds=$(VIEWS_CASES_FROM)/zinnia_vrf.gds \
		-rd out=$(VIEWS_CASES)/gds_missing_label/zinnia_vrf.gds
	for case in $(VIEWS_CASE_NAMES); do \
		! $(MAKE) views-check-run VIEWS_CHECK_DIR=$(VIEWS_CASES)/$$case VIEWS_CHECK_OUT=$(VIEWS_CASES)/$$case/out \
			> $(VIEWS_CASES)/$$case.log 2>&1 || exit 1; \
		test "$$(grep -c '^CHECK [a-z0-9_]* FAIL' $(VIEWS_CASES)/$$case.log)" = 1 || exit 1; \
	done
	grep -q "^CHECK corner_order FAIL" $(VIEWS_CASES)/ff_from_ss.log
	grep -q "^views check timing: [0-9]* passed, 1 failed" $(VIEWS_CASES)/ff_from_ss.log
	grep -q "^CHECK lef_ports FAIL database against LEF: 1 only in database: op_valid$$" $(VIEWS_CASES)/lef_missing_pin.log
	grep -q "^views check layout: [0-9]* passed, 1 failed" $(VIEWS_CASES)/lef_missing_pin.log
	grep -q "^CHECK sdc_func_port_delays FAIL 1 input port missing set_input_delay: op_valid$$" $(VIEWS_CASES)/sdc_missing_input_delay.log
	grep -q "^views check func: [0-9]* passed, 1 failed" $(VIEWS_CASES)/sdc_missing_input_delay.log
	grep -q "^CHECK spef_annotation FAIL 1 drivers of nets with more than one pin: " $(VIEWS_CASES)/spef_missing_net.log
	grep -q "^views check func: [0-9]* passed, 1 failed" $(VIEWS_CASES)/spef_missing_net.log
	grep -q "^CHECK gds_labels FAIL [0-9]* signal pins of the LEF: 1 without a label on their layer: op_valid$$" $(VIEWS_CASES)/gds_missing_label.log
	grep -q "^views check gds: [0-9]* passed, 1 failed" $(VIEWS_CASES)/gds_missing_label.log
	@echo "views check cases: 5 of 5 failed as intended"

# timing, clock and cell figures of a stage, in both modes at SS and FF, and the clock slew at TT
.PHONY: cts-report route-report final-report stage-report
cts-report: cts
	$(MAKE) stage-report STAGE=4_cts PARASITICS=placement
route-report: grt
	$(MAKE) stage-report STAGE=5_1_grt PARASITICS=global_routing
final-report: final
	$(MAKE) stage-report STAGE=6_final PARASITICS=$(RESULTS)/6_final.spef

REPORT = $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/report_stage.tcl REPORT_STAGE=$(STAGE) REPORT_PARASITICS=$(PARASITICS)
stage-report:
	$(REPORT) REPORT_MODE=func REPORT_CORNERS="WC BC" RUN_LOG_NAME_STEM=$(STAGE)_report_func
	$(REPORT) REPORT_MODE=shift REPORT_CORNERS="WC BC" RUN_LOG_NAME_STEM=$(STAGE)_report_shift
	$(REPORT) REPORT_MODE=func REPORT_CORNERS=TC RUN_LOG_NAME_STEM=$(STAGE)_report_typical

# checks
LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef)
place-reports: place
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/report_place.tcl RUN_LOG_NAME_STEM=place_reports
	klayout -zz -r $(PROJECT)/scripts/layout_picture.py -rd layout=$(RESULTS)/3_place.def \
		-rd picture=$(WORK_HOME)/zinnia_vrf_place.png -rd lefs="$(LEFS)"

floorplan-check: place
	PLACED_DB=$(RESULTS)/3_place.odb FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb \
		FLOW_SETTINGS="$(PROJECT)/flow/floorplan.mk $(PROJECT)/flow/place.mk" \
		$(OPENROAD) $(PROJECT)/scripts/check_floorplan.tcl

# each bad case must fail on the checks named in it
CASES := $(WORK_HOME)/tests
floorplan-check-cases: place
	mkdir -p $(CASES)
	PLACED_DB=$(RESULTS)/3_place.odb BAD_DB=$(CASES)/floorplan_flipped_bank.odb \
		$(OPENROAD) $(PROJECT)/tests/cases/floorplan_flipped_bank.tcl
	-PLACED_DB=$(CASES)/floorplan_flipped_bank.odb FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb \
		FLOW_SETTINGS="$(PROJECT)/flow/floorplan.mk $(PROJECT)/flow/place.mk" \
		$(OPENROAD) $(PROJECT)/scripts/check_floorplan.tcl > $(CASES)/floorplan_flipped_bank.log 2>&1
	grep -q "^FAIL SRAM orientation" $(CASES)/floorplan_flipped_bank.log
	grep -q "^FAIL pin sides" $(CASES)/floorplan_flipped_bank.log
	grep -q "^FAIL 16 scan chains" $(CASES)/floorplan_flipped_bank.log
	grep -q "floorplan check: .* [1-9][0-9]* failed" $(CASES)/floorplan_flipped_bank.log
	-PLACED_DB=$(RESULTS)/3_place.odb FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb \
		FLOW_SETTINGS=$(PROJECT)/tests/cases/floorplan_settings_m9.mk \
		$(OPENROAD) $(PROJECT)/scripts/check_floorplan.tcl > $(CASES)/floorplan_settings_m9.log 2>&1
	grep -q "CORE_UTILIZATION is 70" $(CASES)/floorplan_settings_m9.log
	grep -q "MAX_ROUTING_LAYER is M9" $(CASES)/floorplan_settings_m9.log
	grep -q "floorplan check: .* 1 failed" $(CASES)/floorplan_settings_m9.log
	-$(ORFS) run RUN_SCRIPT=$(PROJECT)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_case \
		CHECK_DB=$(RESULTS)/3_place.odb CHECK_MODE=flow CHECK_SDC=$(PROJECT)/tests/cases/floorplan_unmatched_port.sdc \
		> $(CASES)/floorplan_unmatched_port.log 2>&1
	grep -q "^FAIL flow constraints" $(CASES)/floorplan_unmatched_port.log
	grep -q "get_ports op_dat matches nothing" $(CASES)/floorplan_unmatched_port.log
	-$(ORFS) run RUN_SCRIPT=$(PROJECT)/tests/cases/floorplan_outline_moved.tcl RUN_LOG_NAME_STEM=floorplan_outline_moved \
		CASES_DIR=$(CASES) > $(CASES)/floorplan_outline_moved.log 2>&1
	grep -q "FLW-0902.* frozen core of 249.696 x 177.120 um to .* more than half a point from 50%" $(CASES)/floorplan_outline_moved.log
	@echo "floorplan check cases: 4 of 4 failed as intended"

ci-place: place
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_flow \
		CHECK_DB=$(RESULTS)/3_place.odb CHECK_MODE=flow
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_shift \
		CHECK_DB=$(RESULTS)/3_place.odb CHECK_MODE=shift

clean-flow:
	rm -rf $(WORK_HOME)/results/asap7/zinnia_vrf/$(VARIANT) $(WORK_HOME)/logs/asap7/zinnia_vrf/$(VARIANT) \
		$(WORK_HOME)/reports/asap7/zinnia_vrf/$(VARIANT) $(WORK_HOME)/objects/asap7/zinnia_vrf/$(VARIANT)

# own checks beside sign-off, on the placed database unless CHECK_STAGE names another (4_cts, 6_final)
CHECKS := $(PROJECT)/build/checks
CHECK_STAGE ?= 3_place
CHECK_DB = $(RESULTS)/$(CHECK_STAGE).odb
stage_target.3_place := place
stage_target.4_cts := cts
stage_target.6_final := final
CHECK_TARGET = $(or $(stage_target.$(CHECK_STAGE)),$(error CHECK_STAGE is $(CHECK_STAGE), not one of 3_place 4_cts 6_final))
CHECK_SPEF = $(if $(filter 6_final,$(CHECK_STAGE)),$(RESULTS)/6_final.spef)
CHECK_CASES := $(CHECKS)/cases

.PHONY: xstate-sim xstate-sim-netlist scan-shift scan-en-timing design-figures checks checks-cases function test

xstate-sim:
	$(PROJECT)/scripts/xstate_sim.sh -o $(CHECKS)/xstate_sim_rtl $(RTL)

xstate-sim-netlist: $(CHECK_TARGET)
	$(PROJECT)/scripts/xstate_sim.sh -o $(CHECKS)/xstate_sim_$(CHECK_STAGE) $(CHECK_DB)

scan-shift: $(CHECK_TARGET)
	tclsh $(PROJECT)/scripts/scan_shift.tcl -o $(CHECKS)/scan_shift -report $(REPORTS)/scan_chains.rpt $(CHECK_DB)

# paths from scan_en in the shift mode, one corner a session
scan-en-timing: $(CHECK_TARGET)
	for corner in SS FF; do \
		SCAN_EN_DB=$(CHECK_DB) SCAN_EN_SPEF=$(CHECK_SPEF) SCAN_EN_CORNER=$$corner \
			openroad -no_init -threads 2 -exit $(PROJECT)/scripts/scan_en_timing.tcl || exit 1; \
	done

design-figures: $(CHECK_TARGET)
	FIGURES_DB=$(CHECK_DB) FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb FIGURES_SPEF=$(CHECK_SPEF) \
		openroad -no_init -threads 4 -exit $(PROJECT)/scripts/design_figures.tcl

checks: xstate-sim xstate-sim-netlist scan-shift scan-en-timing design-figures

# each bad case must fail its check for the reason named here
checks-cases: scan-shift
	tclsh $(PROJECT)/scripts/route_violations_cases.tcl
	rm -rf $(CHECK_CASES)/xstate_sim_op_port_no_reset
	mkdir -p $(CHECK_CASES)/xstate_sim_op_port_no_reset
	mkdir -p $(CHECK_CASES)/xstate_sim_op_port_no_reset/rtl
	cp $(RTL) $(CHECK_CASES)/xstate_sim_op_port_no_reset/rtl/
	patch -p1 -d $(CHECK_CASES)/xstate_sim_op_port_no_reset < $(PROJECT)/tests/cases/xstate_sim_op_port_no_reset.patch
	! $(PROJECT)/scripts/xstate_sim.sh -o $(CHECK_CASES)/xstate_sim_op_port_no_reset/run \
		$(CHECK_CASES)/xstate_sim_op_port_no_reset/rtl/*.sv > $(CHECK_CASES)/xstate_sim_op_port_no_reset.log 2>&1
	grep -q "^xstate: .* op_ready is x" $(CHECK_CASES)/xstate_sim_op_port_no_reset.log
	grep -q "^xstate_sim: FAIL [0-9]* cycles with an unknown control output" $(CHECK_CASES)/xstate_sim_op_port_no_reset.log
	sed -f $(PROJECT)/tests/cases/scan_shift_broken_chain.sed $(CHECKS)/scan_shift/netlist.v > $(CHECK_CASES)/scan_shift_broken_chain.v
	! cmp -s $(CHECKS)/scan_shift/netlist.v $(CHECK_CASES)/scan_shift_broken_chain.v
	! tclsh $(PROJECT)/scripts/scan_shift.tcl -o $(CHECK_CASES)/scan_shift_broken_chain -report $(REPORTS)/scan_chains.rpt \
		$(CHECK_CASES)/scan_shift_broken_chain.v > $(CHECK_CASES)/scan_shift_broken_chain.log 2>&1
	grep -q "^ *3 core_clk .* FAIL$$" $(CHECK_CASES)/scan_shift_broken_chain.log
	test $$(grep -c " PASS$$" $(CHECK_CASES)/scan_shift_broken_chain.log) -eq 15
	GOOD_DB=$(CHECK_DB) BAD_DB=$(CHECK_CASES)/design_figures_slvt_swap.odb \
		openroad -no_init -threads 4 -exit $(PROJECT)/tests/cases/design_figures_slvt_swap.tcl
	! FIGURES_DB=$(CHECK_CASES)/design_figures_slvt_swap.odb FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb \
		openroad -no_init -threads 4 -exit $(PROJECT)/scripts/design_figures.tcl > $(CHECK_CASES)/design_figures_slvt_swap.log 2>&1
	grep -q "^CHECK slvt_share FAIL" $(CHECK_CASES)/design_figures_slvt_swap.log
	grep -q "^CHECK start_utilization PASS" $(CHECK_CASES)/design_figures_slvt_swap.log
	! PLANNED_CELLS=50000 CELL_TOLERANCE_PCT=10 FIGURES_DB=$(CHECK_DB) FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb \
		openroad -no_init -threads 4 -exit $(PROJECT)/scripts/design_figures.tcl > $(CHECK_CASES)/design_figures_planned_cells.log 2>&1
	grep -q "^CHECK placed_cells FAIL [0-9]* placed cells against the planned 50000 " $(CHECK_CASES)/design_figures_planned_cells.log
	grep -q "^CHECK slvt_share PASS" $(CHECK_CASES)/design_figures_planned_cells.log
	sed -f $(PROJECT)/tests/cases/scan_en_timing_held.sed $(PROJECT)/constraints/zinnia_vrf_shift.sdc > $(CHECK_CASES)/scan_en_timing_held.sdc
	! SCAN_EN_DB=$(CHECK_DB) SCAN_EN_SPEF=$(CHECK_SPEF) SCAN_EN_CORNER=FF SCAN_EN_SDC=$(CHECK_CASES)/scan_en_timing_held.sdc \
		openroad -no_init -threads 2 -exit $(PROJECT)/scripts/scan_en_timing.tcl > $(CHECK_CASES)/scan_en_timing_held.log 2>&1
	grep -q "^scan_en_timing: flop  pins [0-9]*  setup: no path  hold: no path" $(CHECK_CASES)/scan_en_timing_held.log
	grep -q "^scan_en_timing: FAIL 6 of the setup and hold checks" $(CHECK_CASES)/scan_en_timing_held.log
	@echo "own check cases: 5 of 5 failed as intended"

# the whole sign-off of the final layout, then the own checks on it, where the placed cells are held within
# 10% of the specification's planned count. Every step runs, and the target fails if any failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv. signoff takes --record and --release only in runs of their own, so
# the release bars run apart: signoff run signoff/zinnia_vrf.toml --release
.PHONY: signoff
signoff: final views
	status=0; \
	signoff run signoff/zinnia_vrf.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) checks CHECK_STAGE=6_final CELL_TOLERANCE_PCT=10 || status=1; \
	$(MAKE) views-check views-check-cases || status=1; \
	exit $$status

# testbench, coverage and mutants through sign-off, on the RTL alone
function:
	signoff run signoff/zinnia_vrf.toml --only lock,design,bench,coverage,mutants

test:
	bash .ci/run
