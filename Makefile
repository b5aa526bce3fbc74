# Aquila-RAB: synthesis to GDS, sign-off and checks

B ?= build/rab
THREADS ?= 8
SYNTH_THREADS ?= 4

include tools/tools.mk

STAMP := python3 scripts/stamp.py
RTL := $(shell python3 scripts/design_files.py rtl)
SDC := constraints/rab_func.sdc constraints/rab_shift.sdc
CONFIG := signoff/rab.toml
VIEW_CORNERS := ss tt ff

# Output of a step goes to its log, which is shown in part when the step fails
log = > $(B)/logs/$(1).log 2>&1 || { tail -40 $(B)/logs/$(1).log; exit 1; }

.DELETE_ON_ERROR:

.PHONY: all synth floorplan place cts route eco finish views images picture handoff handoff-update signoff checks gate-report \
        floorplan-check handoff-check scan-shift xcheck depths ci ci-flow early equiv model bench tools-present clean FORCE

all: finish

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
place: $(B)/3_place.odb
cts: $(B)/4_cts.odb
route: $(B)/5_route.odb
eco: $(B)/6_eco.odb
finish: $(B)/final.gds views
views: $(VIEW_CORNERS:%=$(B)/final_%.lib)

# Stage inputs
# A stamp file holds the hashes of a stage's inputs and is rewritten only when one of them changes, so a stage
# reruns on new content and not on a new date. Scripts that a stage script names are followed.
$(B)/.1_synth.inputs: FORCE
	@$(STAMP) $@ $(RTL) tools/synth.tcl constraints/rab_func.sdc --text "$(TOOL_VERSIONS)"

define layout_stage
$(B)/.$(1).inputs: $(2) FORCE
	@$$(STAMP) $$@ $(2) flow/$(1).tcl $(SDC) --text "$$(TOOL_VERSIONS)"
endef
$(eval $(call layout_stage,2_floorplan,$(B)/1_synth.v))
$(eval $(call layout_stage,3_place,$(B)/2_floorplan.odb))
$(eval $(call layout_stage,4_cts,$(B)/3_place.odb))
$(eval $(call layout_stage,5_route,$(B)/4_cts.odb))
$(eval $(call layout_stage,6_eco,$(B)/5_route.odb))
$(eval $(call layout_stage,7_finish,$(B)/6_eco.odb))

# Synthesis
$(B)/1_synth.v: $(B)/.1_synth.inputs
	@mkdir -p $(B)/logs
	$(call synthesize,constraints/rab_func.sdc,$(RTL)) $(call log,1_synth)

# Layout
$(B)/%.odb: $(B)/.%.inputs
	@mkdir -p $(B)/logs
	$(call layout,flow/$*.tcl) $(call log,$*)

$(B)/final.gds: $(B)/.7_finish.inputs
	@mkdir -p $(B)/logs
	$(call layout,flow/7_finish.tcl) $(call log,7_finish)

# Each corner's timing view is written in a session of its own.
$(B)/final_%.lib: $(B)/final.gds flow/7_views.tcl
	$(call layout,flow/7_views.tcl,RAB_VIEW_CORNER=$*) $(call log,7_views_$*)

# Hand-off views
# Every view that chip integration takes goes into one folder. The small text views are also committed in
# handoff/, and sign-off proves them equal to the ones built here.
HANDOFF := $(B)/handoff
TEXT_VIEWS := rab.lef rab_ss.lib rab_tt.lib rab_ff.lib rab_func.sdc rab_shift.sdc rab_pin_order.txt

handoff: $(TEXT_VIEWS:%=$(HANDOFF)/%) $(HANDOFF)/rab_gate_report.txt
	cp $(B)/final.gds $(HANDOFF)/rab.gds
	cp $(B)/final.odb $(HANDOFF)/rab.odb
	cp $(B)/final.v $(HANDOFF)/rab.v
	cp $(B)/final.spef $(HANDOFF)/rab.spef

$(HANDOFF)/rab.lef: $(B)/final.gds scripts/handoff_view.py
	@mkdir -p $(HANDOFF)
	python3 scripts/handoff_view.py $(B)/final.lef $@

$(HANDOFF)/rab_%.lib: $(B)/final_%.lib scripts/handoff_view.py
	@mkdir -p $(HANDOFF)
	python3 scripts/handoff_view.py $< $@

$(HANDOFF)/rab_pin_order.txt: $(B)/final.gds scripts/handoff_view.py
	@mkdir -p $(HANDOFF)
	python3 scripts/handoff_view.py $(B)/pin_order.txt $@

$(HANDOFF)/rab_%.sdc: $(B)/final.gds flow/handoff_sdc.tcl $(SDC)
	@mkdir -p $(HANDOFF)
	$(call layout,flow/handoff_sdc.tcl,RAB_MODE=$*) $(call log,handoff_sdc_$*)

$(HANDOFF)/rab_gate_report.txt: $(B)/reports/gate_report.txt
	@mkdir -p $(HANDOFF)
	cp $< $@

handoff-update: $(TEXT_VIEWS:%=$(HANDOFF)/%)
	cp $^ handoff/

# README picture: macro row, placement by unit, clock trunk and regional gates, pins
picture: $(B)/final.gds scripts/layout_picture.py
	python3 scripts/layout_picture.py --def $(B)/final.def --out runs/layout.png \
	    --lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	          $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

images: $(B)/final.gds
	QT_QPA_PLATFORM=offscreen RAB_BUILD=$(B) RAB_STAGE=final openroad -exit -no_splash flow/images.tcl \
	    $(call log,images)

# Each tool that the flow calls must be installed
tools-present:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed (see tools/README.rst)"; exit 1; }; \
	done

# CI flow
# The placed design is checked in both modes for unconstrained endpoints and constraints that match nothing,
# and for illegal macros and unconnected supplies. Its netlist is then proved equal to the RTL, and its scan
# chains are shifted through.
$(B)/3_place.def: $(B)/3_place.odb

$(B)/3_place.v: $(B)/3_place.odb flow/ci_check.tcl $(SDC)
	$(call layout,flow/ci_check.tcl,RAB_MODE=func) $(call log,ci_check_func)

ci-flow: $(B)/3_place.v
	$(call layout,flow/ci_check.tcl,RAB_MODE=shift) $(call log,ci_check_shift)
	python3 scripts/check_floorplan.py --def $(B)/3_place.def --chains $(B)/scan_chains.txt
	$(MAKE) equiv
	$(call scan_shift,$(B)/scan_shift_place,$(B)/3_place.v,$(B)/scan_chains.txt)

equiv: $(B)/3_place.v
	$(call equivalence,$(B)/equiv,$(B)/3_place.v,$(B)/synth_stages,$(RTL)) $(call log,equiv)

early: $(B)/3_place.def
	signoff run $(CONFIG) -j $(THREADS) --early $(B)/3_place.def

ci: ci-flow early
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench

# Sign-off
# SIGNOFF_FLAGS takes --record for the run of record and --release for a release.
signoff: finish handoff
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) checks

checks: floorplan-check scan-shift gate-report xcheck handoff-check

# Hand-off constraints timed against the source constraints, each mode and corner in a session of its own
handoff-check: $(HANDOFF)/rab_func.sdc $(HANDOFF)/rab_shift.sdc flow/handoff_sdc_check.tcl
	$(call layout,flow/handoff_sdc_check.tcl) $(call log,handoff_check)
	grep -E "^(func|shift) " $(B)/logs/handoff_check.log

floorplan-check: $(B)/final.gds
	python3 scripts/check_floorplan.py --def $(B)/final.def --chains $(B)/scan_chains.txt

# Four-state run: no control output unknown after reset
xcheck:
	tools/xcheck/xcheck.sh build/xcheck

scan-shift: $(B)/final.gds
	$(call scan_shift,$(B)/scan_shift,$(B)/final.v,$(B)/scan_chains.txt)

gate-report: $(B)/reports/gate_report.txt

$(B)/reports/gate_report.txt: $(B)/final.gds flow/gate_report.tcl scripts/gate_report.py scripts/check_clock_targets.py
	$(call layout,flow/gate_report.tcl,RAB_MODE=func RAB_DB=$(B)/final.odb) $(call log,gate_report_func)
	$(call layout,flow/gate_report.tcl,RAB_MODE=shift RAB_DB=$(B)/final.odb) $(call log,gate_report_shift)
	echo "# Regional gates of the routed block at SS in func, and the clock targets in func and shift" > $@.part
	python3 scripts/gate_report.py --reports $(B)/reports >> $@.part || { cat $@.part; exit 1; }
	python3 scripts/check_clock_targets.py --reports $(B)/reports >> $@.part || { cat $@.part; exit 1; }
	cat $@.part
	mv $@.part $@

# Models and testbench
include model/model.mk

model: model-check model-faults

# Spray workload and cut-through at every legal write-queue depth, with the queue assertion on
depths:
	python3 scripts/depth_study.py --threads $(THREADS)

# The bench runs in the simulator and in Verilator, which sign-off uses.
bench:
	$(call cell_models,$(B)/cells)
	SIMULATE='$(SIMULATE)' python3 scripts/bench.py
	python3 scripts/bench_verilator.py --threads $(THREADS)

clean:
	rm -rf $(B) $(MODEL_DIR)

FORCE:
