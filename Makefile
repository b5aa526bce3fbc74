# Aquila-RAB: synthesis to GDS, sign-off and checks

B ?= build/rab
E := build/rab_eco1
R := $(E)
THREADS ?= 8
SYNTH_THREADS ?= 4

include tools/tools.mk

STAMP := python3 scripts/stamp.py
RTL := $(shell python3 scripts/design_files.py rtl)
SDC := constraints/rab_func.sdc constraints/rab_shift.sdc
CONFIG := signoff/rab.toml
VIEW_CORNERS := ss tt ff

# Output of a step goes to its log, in $(B) or the folder given second, which is shown in part when the step fails
log = > $(or $(2),$(B))/logs/$(1).log 2>&1 || { tail -40 $(or $(2),$(B))/logs/$(1).log; exit 1; }

.DELETE_ON_ERROR:

.PHONY: eco-source eco-synth eco-start eco-layout signoff-1.0 all synth floorplan place cts route eco finish views images picture handoff handoff-update signoff checks gate-report \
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

$(E)/final_%.lib: $(E)/final.gds flow/7_views.tcl
	$(call layout,flow/7_views.tcl,RAB_VIEW_CORNER=$*,$(E)) $(call log,7_views_$*,$(E))

# Hand-off views of the release build R
# Every view that chip integration takes goes into one folder. The small text views are also committed in
# handoff/, and sign-off proves them equal to the ones built here.
HANDOFF := $(R)/handoff
TEXT_VIEWS := rab.lef rab_ss.lib rab_tt.lib rab_ff.lib rab_func.sdc rab_shift.sdc rab_pin_order.txt

handoff: $(TEXT_VIEWS:%=$(HANDOFF)/%) $(HANDOFF)/rab_gate_report.txt
	cp $(R)/final.gds $(HANDOFF)/rab.gds
	cp $(R)/final.odb $(HANDOFF)/rab.odb
	cp $(R)/final.v $(HANDOFF)/rab.v
	cp $(R)/final.spef $(HANDOFF)/rab.spef

$(HANDOFF)/rab.lef: $(R)/final.gds scripts/handoff_view.py
	@mkdir -p $(HANDOFF)
	python3 scripts/handoff_view.py $(R)/final.lef $@

$(HANDOFF)/rab_%.lib: $(R)/final_%.lib scripts/handoff_view.py
	@mkdir -p $(HANDOFF)
	python3 scripts/handoff_view.py $< $@

$(HANDOFF)/rab_pin_order.txt: $(R)/final.gds scripts/handoff_view.py
	@mkdir -p $(HANDOFF)
	python3 scripts/handoff_view.py $(R)/pin_order.txt $@

$(HANDOFF)/rab_%.sdc: $(R)/final.gds flow/handoff_sdc.tcl $(SDC)
	@mkdir -p $(HANDOFF)
	$(call layout,flow/handoff_sdc.tcl,RAB_MODE=$*,$(R)) $(call log,handoff_sdc_$*,$(R))

$(HANDOFF)/rab_gate_report.txt: $(R)/reports/gate_report.txt
	@mkdir -p $(HANDOFF)
	cp $< $@

handoff-update: $(TEXT_VIEWS:%=$(HANDOFF)/%)
	cp $^ handoff/

# README picture: macro row, placement by unit, clock trunk and regional gates, pins
picture: $(R)/final.gds scripts/layout_picture.py
	python3 scripts/layout_picture.py --def $(R)/final.def --out runs/layout.png \
	    --lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	          $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

images: $(R)/final.gds
	QT_QPA_PLATFORM=offscreen RAB_BUILD=$(R) RAB_STAGE=final openroad -exit -no_splash flow/images.tcl \
	    $(call log,images,$(R))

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

ci: ci-flow early eco-source
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out build/ci/eco1

# Release 1.1
# The OUTSTANDING register is an ECO on the routed database of release 1.0. The RTL and testbench stay as
# released, the patch in eco/ is applied to a copy, and the copy is synthesized for the equivalence reference.
# The ECO starts only from a rebuilt 1.0 database that matches its record.
ECO_PATCH := eco/rab_eco1.patch
ECO_RTL := $(RTL:%=$(E)/src/%)
ECO_CONFIG := signoff/rab_eco1.toml

eco-source: $(E)/src/.patched
eco-synth: $(E)/1_synth.v
eco-start: $(E)/.start

$(E)/.source.inputs: FORCE
	@$(STAMP) $@ $(sort $(wildcard rtl/*.sv rtl/sim/*.sv tb/*)) $(ECO_PATCH)

$(E)/src/.patched: $(E)/.source.inputs
	rm -rf $(E)/src
	mkdir -p $(E)/src
	cp -r rtl tb $(E)/src/
	patch -d $(E)/src -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

$(E)/.1_synth.inputs: $(E)/src/.patched FORCE
	@$(STAMP) $@ $(ECO_RTL) tools/synth.tcl constraints/rab_func.sdc --text "$(TOOL_VERSIONS)"

$(E)/1_synth.v: $(E)/.1_synth.inputs
	@mkdir -p $(E)/logs
	$(call synthesize,constraints/rab_func.sdc,$(ECO_RTL),$(E)) $(call log,1_synth,$(E))

$(E)/.start: $(B)/final.gds eco/rab_eco1_start.txt scripts/check_start.py
	@mkdir -p $(E)
	python3 scripts/check_start.py eco/rab_eco1_start.txt --threads $(THREADS)
	touch $@

# ECO layout: edit the routed 1.0 database, route the patch's nets with every other wire held, splice, finish
eco-layout: $(E)/final.gds $(VIEW_CORNERS:%=$(E)/final_%.lib)

$(E)/.eco1.inputs: $(E)/.start FORCE
	@$(STAMP) $@ $(B)/final.odb $(B)/final.def $(B)/pin_order.txt $(B)/scan_chains.txt \
	    eco/rab_eco1_edit.tcl eco/rab_eco1_route.tcl eco/rab_eco1_finish.tcl eco/splice_def.py \
	    $(SDC) --search flow --search constraints --search eco --text "$(TOOL_VERSIONS)"

$(E)/final.gds: $(E)/.eco1.inputs
	@mkdir -p $(E)/logs $(E)/reports
	cp $(B)/pin_order.txt $(B)/scan_chains.txt $(E)/
	$(call layout,eco/rab_eco1_edit.tcl,RAB_ECO_START=$(B),$(E)) $(call log,eco1_edit,$(E))
	$(call layout,eco/rab_eco1_route.tcl,,$(E)) $(call log,eco1_route,$(E))
	python3 eco/splice_def.py $(E)/eco1_edit.def $(E)/eco1_route.def $(E)/eco1_nets.txt $(E)/eco1_spliced.def
	$(call layout,eco/rab_eco1_finish.tcl,,$(E)) $(call log,eco1_finish,$(E))

# Release 1.2: the 1.1875 GHz speed grade
# A new implementation from the RTL of release 1.1 (rtl/ with the ECO patch), with a timing patch in fast/ where
# a path report calls for one, the grade's constraints at 842 ps, synthesis script and layout stages under fast/.
# The stages of 1.0 and 1.1 are not touched by any setting of the grade. The footprint is that of the routed 1.1
# layout: its pins are drawn from fast/rab_fast_pins.txt, which must equal those of the rebuilt 1.1 DEF.
F := build/rab_fast
FAST_PATCH := $(wildcard fast/rab_fast.patch)
FAST_SDC := constraints/rab_fast_func.sdc constraints/rab_fast_shift.sdc
FAST_SYNTH_SCRIPT ?= tools/synth_fast.tcl
FAST_RTL := $(RTL:%=$(F)/src/%)
FAST_CONFIG := signoff/rab_fast.toml
FAST_HANDOFF := $(F)/handoff
FAST_SEARCH := --search fast --search flow --search constraints

.PHONY: fast-source fast-synth fast-start fast-place fast-layout fast-views fast-handoff fast-handoff-update \
        fast-checks fast-early fast-ci-flow fast-equiv fast-gate-report fast-floorplan-check fast-scan-shift \
        fast-handoff-check fast-spares fast-picture place-hash signoff-1.1

fast-source: $(F)/src/.patched
fast-synth: $(F)/1_synth.v
fast-place: $(F)/3_place.odb
fast-layout: $(F)/final.gds $(VIEW_CORNERS:%=$(F)/final_%.lib)

$(F)/.source.inputs: FORCE
	@$(STAMP) $@ $(sort $(wildcard rtl/*.sv rtl/sim/*.sv tb/*)) $(ECO_PATCH) $(FAST_PATCH)

$(F)/src/.patched: $(F)/.source.inputs
	rm -rf $(F)/src
	mkdir -p $(F)/src
	cp -r rtl tb $(F)/src/
	patch -d $(F)/src -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	$(if $(FAST_PATCH),patch -d $(F)/src -p1 -s --no-backup-if-mismatch < $(FAST_PATCH))
	touch $@

$(F)/.1_synth.inputs: $(F)/src/.patched FORCE
	@$(STAMP) $@ $(FAST_RTL) $(FAST_SYNTH_SCRIPT) constraints/rab_fast_func.sdc --text "$(TOOL_VERSIONS)"

$(F)/1_synth.v: $(F)/.1_synth.inputs
	@mkdir -p $(F)/logs
	$(call synthesize_with,$(FAST_SYNTH_SCRIPT),constraints/rab_fast_func.sdc,$(FAST_RTL),$(F)) $(call log,1_synth,$(F))

define fast_stage
$(F)/.$(1).inputs: $(2) FORCE
	@$$(STAMP) $$@ $(2) fast/$(1).tcl $(FAST_SDC) fast/rab_fast_pins.txt $(FAST_SEARCH) --text "$$(TOOL_VERSIONS)"
endef
$(eval $(call fast_stage,2_floorplan,$(F)/1_synth.v))
$(eval $(call fast_stage,3_place,$(F)/2_floorplan.odb))
$(eval $(call fast_stage,4_cts,$(F)/3_place.odb))
$(eval $(call fast_stage,5_route,$(F)/4_cts.odb))
$(eval $(call fast_stage,6_eco,$(F)/5_route.odb))
$(eval $(call fast_stage,7_finish,$(F)/6_eco.odb))

$(F)/%.odb: $(F)/.%.inputs
	@mkdir -p $(F)/logs
	$(call layout,fast/$*.tcl,,$(F)) $(call log,$*,$(F))

$(F)/final.gds: $(F)/.7_finish.inputs
	@mkdir -p $(F)/logs
	$(call layout,fast/7_finish.tcl,,$(F)) $(call log,7_finish,$(F))

$(F)/final_%.lib: $(F)/final.gds fast/7_views.tcl
	$(call layout,fast/7_views.tcl,RAB_VIEW_CORNER=$*,$(F)) $(call log,7_views_$*,$(F))

# Hand-off views of the grade, built into $(FAST_HANDOFF) and committed in handoff/fast/
fast-handoff: $(TEXT_VIEWS:%=$(FAST_HANDOFF)/%) $(FAST_HANDOFF)/rab_gate_report.txt
	cp $(F)/final.gds $(FAST_HANDOFF)/rab.gds
	cp $(F)/final.odb $(FAST_HANDOFF)/rab.odb
	cp $(F)/final.v $(FAST_HANDOFF)/rab.v
	cp $(F)/final.spef $(FAST_HANDOFF)/rab.spef

$(FAST_HANDOFF)/rab.lef: $(F)/final.gds scripts/handoff_view.py
	@mkdir -p $(FAST_HANDOFF)
	python3 scripts/handoff_view.py $(F)/final.lef $@

$(FAST_HANDOFF)/rab_%.lib: $(F)/final_%.lib scripts/handoff_view.py
	@mkdir -p $(FAST_HANDOFF)
	python3 scripts/handoff_view.py $< $@

$(FAST_HANDOFF)/rab_pin_order.txt: $(F)/final.gds scripts/handoff_view.py
	@mkdir -p $(FAST_HANDOFF)
	python3 scripts/handoff_view.py $(F)/pin_order.txt $@

$(FAST_HANDOFF)/rab_%.sdc: $(F)/final.gds fast/handoff_sdc.tcl $(FAST_SDC)
	@mkdir -p $(FAST_HANDOFF)
	$(call layout,fast/handoff_sdc.tcl,RAB_MODE=$*,$(F)) $(call log,handoff_sdc_$*,$(F))

$(FAST_HANDOFF)/rab_gate_report.txt: $(F)/reports/gate_report.txt
	@mkdir -p $(FAST_HANDOFF)
	cp $< $@

fast-handoff-update: $(TEXT_VIEWS:%=$(FAST_HANDOFF)/%) $(FAST_HANDOFF)/rab_gate_report.txt
	@mkdir -p handoff/fast
	cp $^ handoff/fast/

# Picture of the grade's layout for the README and run records
fast-picture: $(F)/final.gds scripts/layout_picture.py
	python3 scripts/layout_picture.py --def $(F)/final.def --out runs/layout_fast.png \
	    --lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	          $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

# The project's own checks on the grade's layout
fast-checks: fast-floorplan-check fast-scan-shift fast-gate-report fast-xcheck fast-handoff-check fast-spares

fast-gate-report: $(F)/reports/gate_report.txt

$(F)/reports/gate_report.txt: $(F)/final.gds fast/gate_report.tcl scripts/gate_report.py scripts/check_clock_targets.py
	$(call layout,fast/gate_report.tcl,RAB_MODE=func RAB_DB=$(F)/final.odb,$(F)) $(call log,gate_report_func,$(F))
	$(call layout,fast/gate_report.tcl,RAB_MODE=shift RAB_DB=$(F)/final.odb,$(F)) $(call log,gate_report_shift,$(F))
	echo "# Regional gates of the routed grade at SS in func, and the clock targets in func and shift" > $@.part
	python3 scripts/gate_report.py --reports $(F)/reports >> $@.part || { cat $@.part; exit 1; }
	python3 scripts/check_clock_targets.py --reports $(F)/reports >> $@.part || { cat $@.part; exit 1; }
	cat $@.part
	mv $@.part $@

fast-handoff-check: $(FAST_HANDOFF)/rab_func.sdc $(FAST_HANDOFF)/rab_shift.sdc fast/handoff_sdc_check.tcl
	$(call layout,fast/handoff_sdc_check.tcl,,$(F)) $(call log,handoff_check,$(F))
	grep -E "^(func|shift) " $(F)/logs/handoff_check.log

fast-floorplan-check: $(F)/final.gds
	python3 scripts/check_floorplan.py --def $(F)/final.def --chains $(F)/scan_chains.txt --spares spare_ --scan-vt L,SL

fast-scan-shift: $(F)/final.gds
	$(call scan_shift,$(F)/scan_shift,$(F)/final.v,$(F)/scan_chains.txt)

fast-xcheck: $(F)/src/.patched
	tools/xcheck/xcheck.sh build/xcheck_fast $(F)/src/rtl $(F)/src/tb

fast-spares: $(F)/final.gds scripts/spare_report.py
	python3 scripts/spare_report.py $(F)/final.def > $(F)/reports/spare_report.txt || { cat $(F)/reports/spare_report.txt; exit 1; }
	cat $(F)/reports/spare_report.txt

# CI of the grade: flow through placement, its early sign-off (finding G5), and the 1.0 placed-DEF hash (G4)
$(F)/3_place.def: $(F)/3_place.odb

fast-ci-flow: $(F)/3_place.def fast/ci_check.tcl $(FAST_SDC)
	$(call layout,fast/ci_check.tcl,RAB_MODE=func,$(F)) $(call log,ci_check_func,$(F))
	$(call layout,fast/ci_check.tcl,RAB_MODE=shift,$(F)) $(call log,ci_check_shift,$(F))

fast-early: $(F)/3_place.def
	signoff run $(FAST_CONFIG) -j $(THREADS) --early $(F)/3_place.def

# The grade's footprint start: the routed 1.1 DEF as make rebuilds it, and the pins that the grade draws
fast-start: $(F)/.start

$(F)/.start: $(E)/final.gds fast/rab_fast_start.txt scripts/check_start.py scripts/pins_from_def.py fast/rab_fast_pins.txt
	@mkdir -p $(F)
	python3 scripts/check_start.py fast/rab_fast_start.txt --threads $(THREADS) --stamps '.1_synth.inputs' --stamps '.eco1.inputs'
	python3 scripts/pins_from_def.py $(E)/final.def $(F)/start_pins.txt
	diff fast/rab_fast_pins.txt $(F)/start_pins.txt
	touch $@

# The 1.0 placed DEF at eight threads, which an edit to a shared stage script would change (finding G4)
place-hash: $(B)/3_place.odb
	python3 scripts/check_start.py fast/rab_place_hash.txt --threads $(THREADS)

# Release 1.3: the REVISION register as a metal-only change on the base layers of the grade
# The patch in eco/ goes onto a copy after the 1.1 patch, and the copy is synthesized by the grade's script for the
# equivalence reference only. The change itself is written cell by cell on named spares of the grade's routed
# database, which is checked against its record first. Only wires and vias on M1 to M4 change.
M1 := build/rab_metal1
M1_PATCH := eco/rab_metal1.patch
M1_RTL := $(RTL:%=$(M1)/src/%)
M1_CONFIG := signoff/rab_metal1.toml
M1_HANDOFF := $(M1)/handoff
M1_SCRIPTS := eco/metal1/start_slack.tcl eco/metal1/metal1_edit.tcl eco/metal1/metal1_route.tcl eco/metal1/metal1_finish.tcl \
              eco/metal1/prune_def.py eco/metal1/splice_branches.py
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: metal1-source metal1-synth metal1-start metal1-layout metal1-handoff metal1-handoff-update metal1-checks \
        metal1-gate-report metal1-floorplan-check metal1-scan-shift metal1-xcheck metal1-handoff-check \
        metal1-spares metal1-picture metal1-wiring metal1-change signoff-1.2

metal1-source: $(M1)/src/.patched
metal1-synth: $(M1)/1_synth.v
metal1-start: $(M1)/.start
metal1-layout: $(M1)/final.gds $(VIEW_CORNERS:%=$(M1)/final_%.lib)

$(M1)/.source.inputs: FORCE
	@$(STAMP) $@ $(sort $(wildcard rtl/*.sv rtl/sim/*.sv tb/*)) $(ECO_PATCH) $(M1_PATCH)

$(M1)/src/.patched: $(M1)/.source.inputs
	rm -rf $(M1)/src
	mkdir -p $(M1)/src
	cp -r rtl tb $(M1)/src/
	patch -d $(M1)/src -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(M1)/src -p1 -s --no-backup-if-mismatch < $(M1_PATCH)
	touch $@

$(M1)/.1_synth.inputs: $(M1)/src/.patched FORCE
	@$(STAMP) $@ $(M1_RTL) $(FAST_SYNTH_SCRIPT) constraints/rab_fast_func.sdc --text "$(TOOL_VERSIONS)"

$(M1)/1_synth.v: $(M1)/.1_synth.inputs
	@mkdir -p $(M1)/logs
	$(call synthesize_with,$(FAST_SYNTH_SCRIPT),constraints/rab_fast_func.sdc,$(M1_RTL),$(M1)) $(call log,1_synth,$(M1))

# The start: the grade's routed DEF as make rebuilds it at eight threads
$(M1)/.start: $(F)/final.gds eco/metal1/rab_metal1_start.txt scripts/check_start.py
	@mkdir -p $(M1)
	python3 scripts/check_start.py eco/metal1/rab_metal1_start.txt --threads $(THREADS) --stamps '.[1-7]_*.inputs'
	touch $@

# Read the start's slack, edit the spares' connections, trim the cut and tie nets, route the new nets and branches with every other wire
# held, splice, finish
$(M1)/.metal1.inputs: $(M1)/.start FORCE
	@$(STAMP) $@ $(F)/final.odb $(F)/final.def $(F)/pin_order.txt $(F)/scan_chains.txt $(M1_SCRIPTS) \
	    $(FAST_SDC) $(FAST_SEARCH) --text "$(TOOL_VERSIONS)"

$(M1)/final.gds: $(M1)/.metal1.inputs
	@mkdir -p $(M1)/logs $(M1)/reports
	cp $(F)/pin_order.txt $(F)/scan_chains.txt $(M1)/
	$(call layout,eco/metal1/start_slack.tcl,RAB_METAL_START=$(F),$(M1)) $(call log,start_slack,$(M1))
	$(call layout,eco/metal1/metal1_edit.tcl,RAB_METAL_START=$(F),$(M1)) $(call log,metal1_edit,$(M1))
	cd $(M1) && python3 $(CURDIR)/eco/metal1/prune_def.py metal1_edit.def metal1_nets.txt metal1_pins.txt \
	    metal1_pruned.def --report reports/metal1_pruned.txt --lef $(TECH_LEF) --cuts metal1_cuts.txt
	$(call layout,eco/metal1/metal1_route.tcl,,$(M1)) $(call log,metal1_route,$(M1))
	cd $(M1) && python3 $(CURDIR)/eco/metal1/splice_branches.py metal1_pruned.def metal1_route.def metal1_nets.txt \
	    metal1_branches.txt metal1_spliced.def
	$(call layout,eco/metal1/metal1_finish.tcl,,$(M1)) $(call log,metal1_finish,$(M1))

$(M1)/final_%.lib: $(M1)/final.gds fast/7_views.tcl
	$(call layout,fast/7_views.tcl,RAB_VIEW_CORNER=$*,$(M1)) $(call log,7_views_$*,$(M1))

# Hand-off views of release 1.3, built into $(M1_HANDOFF) and committed in handoff/metal1/
metal1-handoff: $(TEXT_VIEWS:%=$(M1_HANDOFF)/%) $(M1_HANDOFF)/rab_gate_report.txt
	cp $(M1)/final.gds $(M1_HANDOFF)/rab.gds
	cp $(M1)/final.odb $(M1_HANDOFF)/rab.odb
	cp $(M1)/final.v $(M1_HANDOFF)/rab.v
	cp $(M1)/final.spef $(M1_HANDOFF)/rab.spef

$(M1_HANDOFF)/rab.lef: $(M1)/final.gds scripts/handoff_view.py
	@mkdir -p $(M1_HANDOFF)
	python3 scripts/handoff_view.py $(M1)/final.lef $@

$(M1_HANDOFF)/rab_%.lib: $(M1)/final_%.lib scripts/handoff_view.py
	@mkdir -p $(M1_HANDOFF)
	python3 scripts/handoff_view.py $< $@

$(M1_HANDOFF)/rab_pin_order.txt: $(M1)/final.gds scripts/handoff_view.py
	@mkdir -p $(M1_HANDOFF)
	python3 scripts/handoff_view.py $(M1)/pin_order.txt $@

$(M1_HANDOFF)/rab_%.sdc: $(M1)/final.gds fast/handoff_sdc.tcl $(FAST_SDC)
	@mkdir -p $(M1_HANDOFF)
	$(call layout,fast/handoff_sdc.tcl,RAB_MODE=$*,$(M1)) $(call log,handoff_sdc_$*,$(M1))

$(M1_HANDOFF)/rab_gate_report.txt: $(M1)/reports/gate_report.txt
	@mkdir -p $(M1_HANDOFF)
	cp $< $@

metal1-handoff-update: $(TEXT_VIEWS:%=$(M1_HANDOFF)/%) $(M1_HANDOFF)/rab_gate_report.txt
	@mkdir -p handoff/metal1
	cp $^ handoff/metal1/

# Picture of the patched layout with the spares that the change took
metal1-picture: $(M1)/final.gds scripts/layout_picture.py
	python3 scripts/layout_picture.py --def $(M1)/final.def --out runs/layout_metal1.png \
	    --taken $(M1)/reports/metal1_spares.txt \
	    --lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	          $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

# The project's own checks on the patched layout
metal1-checks: metal1-floorplan-check metal1-scan-shift metal1-gate-report metal1-xcheck metal1-handoff-check metal1-spares \
               metal1-change

metal1-gate-report: $(M1)/reports/gate_report.txt

$(M1)/reports/gate_report.txt: $(M1)/final.gds fast/gate_report.tcl scripts/gate_report.py scripts/check_clock_targets.py
	$(call layout,fast/gate_report.tcl,RAB_MODE=func RAB_DB=$(M1)/final.odb,$(M1)) $(call log,gate_report_func,$(M1))
	$(call layout,fast/gate_report.tcl,RAB_MODE=shift RAB_DB=$(M1)/final.odb,$(M1)) $(call log,gate_report_shift,$(M1))
	echo "# Regional gates of release 1.3 at SS in func, and the clock targets in func and shift" > $@.part
	python3 scripts/gate_report.py --reports $(M1)/reports >> $@.part || { cat $@.part; exit 1; }
	python3 scripts/check_clock_targets.py --reports $(M1)/reports >> $@.part || { cat $@.part; exit 1; }
	cat $@.part
	mv $@.part $@

metal1-handoff-check: $(M1_HANDOFF)/rab_func.sdc $(M1_HANDOFF)/rab_shift.sdc fast/handoff_sdc_check.tcl
	$(call layout,fast/handoff_sdc_check.tcl,,$(M1)) $(call log,handoff_check,$(M1))
	grep -E "^(func|shift) " $(M1)/logs/handoff_check.log

metal1-floorplan-check: $(M1)/final.gds
	python3 scripts/check_floorplan.py --def $(M1)/final.def --chains $(M1)/scan_chains.txt --spares spare_ --scan-vt L,SL

metal1-scan-shift: $(M1)/final.gds
	$(call scan_shift,$(M1)/scan_shift,$(M1)/final.v,$(M1)/scan_chains.txt)

metal1-xcheck: $(M1)/src/.patched
	tools/xcheck/xcheck.sh build/xcheck_metal1 $(M1)/src/rtl $(M1)/src/tb

# What the change drew: each changed net's layers, the masks, and the paths inside the sign-off DRC sample. It fails
# if a net outside the change or a mask above M4 differs, and needs a sign-off run's DRC folder.
M1_DRC ?= build/signoff/rab_metal1/drc

metal1-change: $(M1)/final.gds eco/metal1/change_report.py
	python3 eco/metal1/change_report.py $(F)/final.def $(M1)/final.def $(M1)/metal1_nets.txt --drc $(M1_DRC) \
	    > $(M1)/reports/metal1_change.txt || { cat $(M1)/reports/metal1_change.txt; exit 1; }
	tail -12 $(M1)/reports/metal1_change.txt

# Wiring faults of the start and of the patched layout, for the run record
metal1-wiring: $(M1)/final.gds tools/layout/wiring_check.tcl
	$(call wiring_check,$(M1),$(F)/final.odb) > $(M1)/logs/wiring_start.log 2>&1 || { tail -20 $(M1)/logs/wiring_start.log; exit 1; }
	$(call wiring_check,$(M1),$(M1)/final.odb) > $(M1)/logs/wiring_final.log 2>&1 || { tail -20 $(M1)/logs/wiring_final.log; exit 1; }
	grep -h "^wiring:" $(M1)/logs/wiring_start.log $(M1)/logs/wiring_final.log

metal1-spares: $(M1)/final.gds scripts/spare_report.py
	python3 scripts/spare_report.py $(M1)/final.def --taken $(M1)/reports/metal1_spares.txt > $(M1)/reports/spare_report.txt || { cat $(M1)/reports/spare_report.txt; exit 1; }
	cat $(M1)/reports/spare_report.txt

# Release 1.4: the register port's crossing made safe across resets, as a metal-only fix on release 1.3
# The patch goes onto a copy after the 1.1 and 1.3 patches, and the copy is synthesized by the grade's script for
# the equivalence reference only. The fix is written pin by pin on the routed database of 1.3, which is checked
# against its record first. Only wires and vias on M1 to M4 change.
M2 := build/rab_metal2
M2_PATCH := eco/rab_metal2.patch
M2_RTL := $(RTL:%=$(M2)/src/%)
M2_CONFIG := signoff/rab_metal2.toml
M2_HANDOFF := $(M2)/handoff
M2_SCRIPTS := eco/metal2/cones.tcl eco/metal2/fix_map.tcl eco/metal2/start_slack.tcl eco/metal2/metal2_edit.tcl \
              eco/metal2/prune_def.py eco/metal1/prune_def.py eco/metal2/metal2_route.tcl \
              eco/metal2/splice_branches.py eco/metal2/metal2_finish.tcl

.PHONY: metal2-source metal2-synth metal2-start metal2-layout metal2-handoff metal2-handoff-update metal2-checks \
        metal2-gate-report metal2-floorplan-check metal2-scan-shift metal2-xcheck metal2-handoff-check \
        metal2-spares metal2-picture metal2-wiring metal2-change metal2-trace metal2-diagnosis signoff-1.3

metal2-source: $(M2)/src/.patched
metal2-synth: $(M2)/1_synth.v
metal2-start: $(M2)/.start
metal2-layout: $(M2)/final.gds $(VIEW_CORNERS:%=$(M2)/final_%.lib)

$(M2)/.source.inputs: FORCE
	@$(STAMP) $@ $(sort $(wildcard rtl/*.sv rtl/sim/*.sv tb/*)) $(ECO_PATCH) $(M1_PATCH) $(M2_PATCH)

$(M2)/src/.patched: $(M2)/.source.inputs
	rm -rf $(M2)/src
	mkdir -p $(M2)/src
	cp -r rtl tb $(M2)/src/
	patch -d $(M2)/src -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(M2)/src -p1 -s --no-backup-if-mismatch < $(M1_PATCH)
	patch -d $(M2)/src -p1 -s --no-backup-if-mismatch < $(M2_PATCH)
	touch $@

$(M2)/.1_synth.inputs: $(M2)/src/.patched FORCE
	@$(STAMP) $@ $(M2_RTL) $(FAST_SYNTH_SCRIPT) constraints/rab_fast_func.sdc --text "$(TOOL_VERSIONS)"

$(M2)/1_synth.v: $(M2)/.1_synth.inputs
	@mkdir -p $(M2)/logs
	$(call synthesize_with,$(FAST_SYNTH_SCRIPT),constraints/rab_fast_func.sdc,$(M2_RTL),$(M2)) $(call log,1_synth,$(M2))

# The start: the routed DEF of 1.3 as make rebuilds it at eight threads
$(M2)/.start: $(M1)/final.gds eco/metal2/rab_metal2_start.txt scripts/check_start.py
	@mkdir -p $(M2)
	python3 scripts/check_start.py eco/metal2/rab_metal2_start.txt --threads $(THREADS) \
	    --stamps '.1_synth.inputs' --stamps '.metal1.inputs'
	touch $@

# Read the start's slack, move the pins and take the spares, trim the nets that lose pins, route the new nets and
# branches with every other wire held, splice, finish
$(M2)/.metal2.inputs: $(M2)/.start FORCE
	@$(STAMP) $@ $(M1)/final.odb $(M1)/final.def $(M1)/final.spef $(M1)/pin_order.txt $(M1)/scan_chains.txt \
	    $(M2_SCRIPTS) $(FAST_SDC) $(FAST_SEARCH) --text "$(TOOL_VERSIONS)"

$(M2)/final.gds: $(M2)/.metal2.inputs
	@mkdir -p $(M2)/logs $(M2)/reports
	cp $(M1)/pin_order.txt $(M1)/scan_chains.txt $(M2)/
	$(call layout,eco/metal2/trace_cones.tcl,RAB_TRACE_DB=$(M1)/final.odb RAB_TRACE_OUT=$(M2)/reports/metal2_trace_start.txt,$(M2)) \
	    $(call log,trace_start,$(M2))
	$(call layout,eco/metal2/start_slack.tcl,RAB_METAL_START=$(M1),$(M2)) $(call log,start_slack,$(M2))
	$(call layout,eco/metal2/metal2_edit.tcl,RAB_METAL_START=$(M1),$(M2)) $(call log,metal2_edit,$(M2))
	cd $(M2) && python3 $(CURDIR)/eco/metal2/prune_def.py metal2_edit.def metal2_nets.txt metal2_pins.txt \
	    metal2_pruned.def --report reports/metal2_pruned.txt --lef $(TECH_LEF) --cuts metal2_cuts.txt
	$(call layout,eco/metal2/metal2_route.tcl,,$(M2)) $(call log,metal2_route,$(M2))
	cd $(M2) && python3 $(CURDIR)/eco/metal2/splice_branches.py metal2_pruned.def metal2_route.def metal2_nets.txt \
	    metal2_branches.txt metal2_spliced.def
	$(call layout,eco/metal2/metal2_finish.tcl,,$(M2)) $(call log,metal2_finish,$(M2))

$(M2)/final_%.lib: $(M2)/final.gds fast/7_views.tcl
	$(call layout,fast/7_views.tcl,RAB_VIEW_CORNER=$*,$(M2)) $(call log,7_views_$*,$(M2))

# Hand-off views of release 1.4, built into $(M2_HANDOFF) and committed in handoff/metal2/
metal2-handoff: $(TEXT_VIEWS:%=$(M2_HANDOFF)/%) $(M2_HANDOFF)/rab_gate_report.txt
	cp $(M2)/final.gds $(M2_HANDOFF)/rab.gds
	cp $(M2)/final.odb $(M2_HANDOFF)/rab.odb
	cp $(M2)/final.v $(M2_HANDOFF)/rab.v
	cp $(M2)/final.spef $(M2_HANDOFF)/rab.spef

$(M2_HANDOFF)/rab.lef: $(M2)/final.gds scripts/handoff_view.py
	@mkdir -p $(M2_HANDOFF)
	python3 scripts/handoff_view.py $(M2)/final.lef $@

$(M2_HANDOFF)/rab_%.lib: $(M2)/final_%.lib scripts/handoff_view.py
	@mkdir -p $(M2_HANDOFF)
	python3 scripts/handoff_view.py $< $@

$(M2_HANDOFF)/rab_pin_order.txt: $(M2)/final.gds scripts/handoff_view.py
	@mkdir -p $(M2_HANDOFF)
	python3 scripts/handoff_view.py $(M2)/pin_order.txt $@

$(M2_HANDOFF)/rab_%.sdc: $(M2)/final.gds fast/handoff_sdc.tcl $(FAST_SDC)
	@mkdir -p $(M2_HANDOFF)
	$(call layout,fast/handoff_sdc.tcl,RAB_MODE=$*,$(M2)) $(call log,handoff_sdc_$*,$(M2))

$(M2_HANDOFF)/rab_gate_report.txt: $(M2)/reports/gate_report.txt
	@mkdir -p $(M2_HANDOFF)
	cp $< $@

metal2-handoff-update: $(TEXT_VIEWS:%=$(M2_HANDOFF)/%) $(M2_HANDOFF)/rab_gate_report.txt
	@mkdir -p handoff/metal2
	cp $^ handoff/metal2/

# Picture of the fixed layout with the spares taken and the cells whose pins moved
metal2-picture: $(M2)/final.gds scripts/layout_picture.py
	python3 scripts/layout_picture.py --def $(M2)/final.def --out runs/layout_metal2.png \
	    --taken $(M2)/reports/metal2_spares.txt --touched $(M2)/reports/metal2_moves.txt \
	    --lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	          $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

# The project's own checks on the fixed layout
metal2-checks: metal2-floorplan-check metal2-scan-shift metal2-gate-report metal2-xcheck metal2-handoff-check metal2-spares \
               metal2-change metal2-trace

metal2-gate-report: $(M2)/reports/gate_report.txt

$(M2)/reports/gate_report.txt: $(M2)/final.gds fast/gate_report.tcl scripts/gate_report.py scripts/check_clock_targets.py
	$(call layout,fast/gate_report.tcl,RAB_MODE=func RAB_DB=$(M2)/final.odb,$(M2)) $(call log,gate_report_func,$(M2))
	$(call layout,fast/gate_report.tcl,RAB_MODE=shift RAB_DB=$(M2)/final.odb,$(M2)) $(call log,gate_report_shift,$(M2))
	echo "# Regional gates of release 1.4 at SS in func, and the clock targets in func and shift" > $@.part
	python3 scripts/gate_report.py --reports $(M2)/reports >> $@.part || { cat $@.part; exit 1; }
	python3 scripts/check_clock_targets.py --reports $(M2)/reports >> $@.part || { cat $@.part; exit 1; }
	cat $@.part
	mv $@.part $@

metal2-handoff-check: $(M2_HANDOFF)/rab_func.sdc $(M2_HANDOFF)/rab_shift.sdc fast/handoff_sdc_check.tcl
	$(call layout,fast/handoff_sdc_check.tcl,,$(M2)) $(call log,handoff_check,$(M2))
	grep -E "^(func|shift) " $(M2)/logs/handoff_check.log

metal2-floorplan-check: $(M2)/final.gds
	python3 scripts/check_floorplan.py --def $(M2)/final.def --chains $(M2)/scan_chains.txt --spares spare_ --scan-vt L,SL

metal2-scan-shift: $(M2)/final.gds
	$(call scan_shift,$(M2)/scan_shift,$(M2)/final.v,$(M2)/scan_chains.txt)

metal2-xcheck: $(M2)/src/.patched
	tools/xcheck/xcheck.sh build/xcheck_metal2 $(M2)/src/rtl $(M2)/src/tb

# No reset pin may remain in the cones of the crossing registers of the fixed layout
# The bench and the assertions of 1.4 on the register port of 1.3, which must show the fault (outside sign-off and
# CI: the Verilator build takes about 20 minutes)
metal2-diagnosis: $(M1)/src/.patched $(M2)/src/.patched metal2-scan-shift eco/metal2/diagnose_1_3.sh
	bash eco/metal2/diagnose_1_3.sh $(M1) $(M2) build/diagnosis_1_3

metal2-trace: $(M2)/final.gds eco/metal2/trace_cones.tcl eco/metal2/cones.tcl
	$(call layout,eco/metal2/trace_cones.tcl,RAB_TRACE_DB=$(M2)/final.odb RAB_TRACE_OUT=$(M2)/reports/metal2_trace_final.txt \
	    RAB_TRACE_EXPECT_NONE=1,$(M2)) $(call log,trace_final,$(M2))
	tail -1 $(M2)/logs/trace_final.log

# What the fix drew, against the 1.3 layout, and the paths inside the sign-off DRC sample
M2_DRC ?= build/signoff/rab_metal2/drc

metal2-change: $(M2)/final.gds eco/metal1/change_report.py
	python3 eco/metal1/change_report.py $(M1)/final.def $(M2)/final.def $(M2)/metal2_nets.txt --drc $(M2_DRC) \
	    > $(M2)/reports/metal2_change.txt || { cat $(M2)/reports/metal2_change.txt; exit 1; }
	tail -12 $(M2)/reports/metal2_change.txt

metal2-wiring: $(M2)/final.gds tools/layout/wiring_check.tcl
	$(call wiring_check,$(M2),$(M1)/final.odb) > $(M2)/logs/wiring_start.log 2>&1 || { tail -20 $(M2)/logs/wiring_start.log; exit 1; }
	$(call wiring_check,$(M2),$(M2)/final.odb) > $(M2)/logs/wiring_final.log 2>&1 || { tail -20 $(M2)/logs/wiring_final.log; exit 1; }
	grep -h "^wiring:" $(M2)/logs/wiring_start.log $(M2)/logs/wiring_final.log

metal2-spares: $(M2)/final.gds scripts/spare_report.py
	python3 scripts/spare_report.py $(M2)/final.def --taken $(M2)/reports/metal2_spares.txt --taken $(M1)/reports/metal1_spares.txt \
	    > $(M2)/reports/spare_report.txt || { cat $(M2)/reports/spare_report.txt; exit 1; }
	cat $(M2)/reports/spare_report.txt

# Release 2.0: the grade's second base
# A new implementation from RTL in the footprint of release 1.4: the 1.4 copy (rtl/ with the 1.1, 1.3 and 1.4
# patches), then base2/rab_base2.patch (RTL and testbench) on it. Synthesis and every layout stage are the grade's,
# but for the scan stitching of the placement stage, read from base2/. The start is the routed DEF of 1.4 as make
# rebuilds it: the base draws the pins of fast/rab_fast_pins.txt, which must equal that DEF's.
B2 := build/rab_base2
B2_PATCH := base2/rab_base2.patch
B2_RTL := $(RTL:%=$(B2)/src/%)
B2_CONFIG := signoff/rab_base2.toml
B2_HANDOFF := $(B2)/handoff
B2_SEARCH := --search base2 --search fast --search flow --search constraints

.PHONY: base2-source base2-synth base2-start base2-place base2-layout base2-handoff base2-handoff-update base2-checks \
        base2-gate-report base2-floorplan-check base2-scan-shift base2-xcheck base2-handoff-check \
        base2-spares base2-picture base2-trace base2-ci-flow base2-early base2-diagnosis base2-seed-sweep signoff-1.4

base2-source: $(B2)/src/.patched
base2-synth: $(B2)/1_synth.v
base2-place: $(B2)/3_place.odb
base2-layout: $(B2)/final.gds $(VIEW_CORNERS:%=$(B2)/final_%.lib)

$(B2)/.source.inputs: FORCE
	@mkdir -p $(B2)
	@$(STAMP) $@ $(sort $(wildcard rtl/*.sv rtl/sim/*.sv tb/*)) $(ECO_PATCH) $(M1_PATCH) $(M2_PATCH) $(B2_PATCH)

$(B2)/src/.patched: $(B2)/.source.inputs
	rm -rf $(B2)/src
	mkdir -p $(B2)/src
	cp -r rtl tb $(B2)/src/
	patch -d $(B2)/src -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(B2)/src -p1 -s --no-backup-if-mismatch < $(M1_PATCH)
	patch -d $(B2)/src -p1 -s --no-backup-if-mismatch < $(M2_PATCH)
	patch -d $(B2)/src -p1 -s --no-backup-if-mismatch < $(B2_PATCH)
	touch $@

$(B2)/.1_synth.inputs: $(B2)/src/.patched FORCE
	@$(STAMP) $@ $(B2_RTL) $(FAST_SYNTH_SCRIPT) constraints/rab_fast_func.sdc --text "$(TOOL_VERSIONS)"

$(B2)/1_synth.v: $(B2)/.1_synth.inputs
	@mkdir -p $(B2)/logs
	$(call synthesize_with,$(FAST_SYNTH_SCRIPT),constraints/rab_fast_func.sdc,$(B2_RTL),$(B2)) $(call log,1_synth,$(B2))

# Stages: the grade's scripts, and the base's placement stage with its own stitching
base2_script = $(if $(wildcard base2/$(1).tcl),base2/$(1).tcl,fast/$(1).tcl)
define base2_stage
$(B2)/.$(1).inputs: $(2) FORCE
	@$$(STAMP) $$@ $(2) $(call base2_script,$(1)) $(FAST_SDC) fast/rab_fast_pins.txt $(B2_SEARCH) --text "$$(TOOL_VERSIONS)"
endef
$(eval $(call base2_stage,2_floorplan,$(B2)/1_synth.v))
$(eval $(call base2_stage,3_place,$(B2)/2_floorplan.odb))
$(eval $(call base2_stage,4_cts,$(B2)/3_place.odb))
$(eval $(call base2_stage,5_route,$(B2)/4_cts.odb))
$(eval $(call base2_stage,6_eco,$(B2)/5_route.odb))
$(eval $(call base2_stage,7_finish,$(B2)/6_eco.odb))

$(B2)/%.odb: $(B2)/.%.inputs
	@mkdir -p $(B2)/logs $(B2)/reports
	$(call layout,$(call base2_script,$*),,$(B2)) $(call log,$*,$(B2))

$(B2)/final.gds: $(B2)/.7_finish.inputs
	@mkdir -p $(B2)/logs
	$(call layout,fast/7_finish.tcl,,$(B2)) $(call log,7_finish,$(B2))

$(B2)/final_%.lib: $(B2)/final.gds fast/7_views.tcl
	$(call layout,fast/7_views.tcl,RAB_VIEW_CORNER=$*,$(B2)) $(call log,7_views_$*,$(B2))

# The footprint start: the routed DEF of 1.4 as make rebuilds it at eight threads, whose pins the base draws
base2-start: $(B2)/.start

$(B2)/.start: $(M2)/final.gds base2/rab_base2_start.txt scripts/check_start.py scripts/pins_from_def.py fast/rab_fast_pins.txt
	@mkdir -p $(B2)
	python3 scripts/check_start.py base2/rab_base2_start.txt --threads $(THREADS) \
	    --stamps '.1_synth.inputs' --stamps '.metal2.inputs'
	python3 scripts/pins_from_def.py $(M2)/final.def $(B2)/start_pins.txt
	diff fast/rab_fast_pins.txt $(B2)/start_pins.txt
	touch $@

# Hand-off views of release 2.0, built into $(B2_HANDOFF) and committed in handoff/base2/
base2-handoff: $(TEXT_VIEWS:%=$(B2_HANDOFF)/%) $(B2_HANDOFF)/rab_gate_report.txt
	cp $(B2)/final.gds $(B2_HANDOFF)/rab.gds
	cp $(B2)/final.odb $(B2_HANDOFF)/rab.odb
	cp $(B2)/final.v $(B2_HANDOFF)/rab.v
	cp $(B2)/final.spef $(B2_HANDOFF)/rab.spef

$(B2_HANDOFF)/rab.lef: $(B2)/final.gds scripts/handoff_view.py
	@mkdir -p $(B2_HANDOFF)
	python3 scripts/handoff_view.py $(B2)/final.lef $@

$(B2_HANDOFF)/rab_%.lib: $(B2)/final_%.lib scripts/handoff_view.py
	@mkdir -p $(B2_HANDOFF)
	python3 scripts/handoff_view.py $< $@

$(B2_HANDOFF)/rab_pin_order.txt: $(B2)/final.gds scripts/handoff_view.py
	@mkdir -p $(B2_HANDOFF)
	python3 scripts/handoff_view.py $(B2)/pin_order.txt $@

$(B2_HANDOFF)/rab_%.sdc: $(B2)/final.gds fast/handoff_sdc.tcl $(FAST_SDC)
	@mkdir -p $(B2_HANDOFF)
	$(call layout,fast/handoff_sdc.tcl,RAB_MODE=$*,$(B2)) $(call log,handoff_sdc_$*,$(B2))

$(B2_HANDOFF)/rab_gate_report.txt: $(B2)/reports/gate_report.txt
	@mkdir -p $(B2_HANDOFF)
	cp $< $@

base2-handoff-update: $(TEXT_VIEWS:%=$(B2_HANDOFF)/%) $(B2_HANDOFF)/rab_gate_report.txt
	@mkdir -p handoff/base2
	cp $^ handoff/base2/

# Picture of the base for the README and run records
base2-picture: $(B2)/final.gds scripts/layout_picture.py
	python3 scripts/layout_picture.py --def $(B2)/final.def --out runs/layout_base2.png \
	    --lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	          $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

# The project's own checks on the base's layout
base2-checks: base2-floorplan-check base2-scan-shift base2-gate-report base2-xcheck base2-handoff-check \
              base2-spares base2-trace

base2-gate-report: $(B2)/reports/gate_report.txt

$(B2)/reports/gate_report.txt: $(B2)/final.gds fast/gate_report.tcl scripts/gate_report.py scripts/check_clock_targets.py
	$(call layout,fast/gate_report.tcl,RAB_MODE=func RAB_DB=$(B2)/final.odb RAB_ENABLE_START=1,$(B2)) $(call log,gate_report_func,$(B2))
	$(call layout,fast/gate_report.tcl,RAB_MODE=shift RAB_DB=$(B2)/final.odb,$(B2)) $(call log,gate_report_shift,$(B2))
	echo "# Regional gates of release 2.0 at SS in func, and the clock targets in func and shift" > $@.part
	python3 scripts/gate_report.py --reports $(B2)/reports >> $@.part || { cat $@.part; exit 1; }
	python3 scripts/check_clock_targets.py --reports $(B2)/reports >> $@.part || { cat $@.part; exit 1; }
	cat $@.part
	mv $@.part $@

base2-handoff-check: $(B2_HANDOFF)/rab_func.sdc $(B2_HANDOFF)/rab_shift.sdc fast/handoff_sdc_check.tcl
	$(call layout,fast/handoff_sdc_check.tcl,,$(B2)) $(call log,handoff_check,$(B2))
	grep -E "^(func|shift) " $(B2)/logs/handoff_check.log

# The floorplan check with the base's scan rules in place of the grade's (base2/check_scan.py): balanced chains,
# lockup latches at the branch steps, the chain ends' clocks and the synchronizer rule
base2_scan_check = python3 base2/check_scan.py --def $(1) --chains $(B2)/scan_chains.txt --spares spare_ --scan-vt L,SL $(2)

base2-floorplan-check: $(B2)/final.gds
	$(call base2_scan_check,$(B2)/final.def)

base2-scan-shift: $(B2)/final.gds
	$(call scan_shift,$(B2)/scan_shift,$(B2)/final.v,$(B2)/scan_chains.txt)

base2-xcheck: $(B2)/src/.patched
	tools/xcheck/xcheck.sh build/xcheck_base2 $(B2)/src/rtl $(B2)/src/tb

base2-spares: $(B2)/final.gds scripts/spare_report.py
	python3 scripts/spare_report.py $(B2)/final.def > $(B2)/reports/spare_report.txt || { cat $(B2)/reports/spare_report.txt; exit 1; }
	cat $(B2)/reports/spare_report.txt

# No reset pin in the cones of the register port's crossing registers, as in the fix of 1.4
base2-trace: $(B2)/final.gds eco/metal2/trace_cones.tcl eco/metal2/cones.tcl
	$(call layout,eco/metal2/trace_cones.tcl,RAB_TRACE_DB=$(B2)/final.odb RAB_TRACE_OUT=$(B2)/reports/trace_final.txt \
	    RAB_TRACE_EXPECT_NONE=1,$(B2)) $(call log,trace_final,$(B2))
	tail -1 $(B2)/logs/trace_final.log

# The settling edge cases of the 2.0 bench on the 1.4 sources, which must fail at the upper edge, and on 2.0's,
# which must pass (outside sign-off and CI)
base2-diagnosis: $(M2)/src/.patched $(B2)/src/.patched base2/diagnose_1_4.py
	$(call cell_models,$(B)/cells)
	SIMULATE='$(SIMULATE)' python3 base2/diagnose_1_4.py $(M2)/src $(B2)/src build/diagnosis_1_4

# The register and reset runs of the 2.0 bench at seeds 1 to 20 in both simulators (outside sign-off and CI; the
# Verilator build takes about 25 minutes)
base2-seed-sweep: $(B2)/src/.patched base2/seed_sweep.py
	$(call cell_models,$(B)/cells)
	SIMULATE='$(SIMULATE)' python3 base2/seed_sweep.py --rtl $(B2)/src/rtl --bench $(B2)/src/tb \
	    --build build/seed_sweep_base2 --threads $(THREADS)

# CI of the base: flow through placement, its checks and early sign-off
$(B2)/3_place.def: $(B2)/3_place.odb

base2-ci-flow: $(B2)/3_place.def fast/ci_check.tcl $(FAST_SDC)
	$(call layout,fast/ci_check.tcl,RAB_MODE=func,$(B2)) $(call log,ci_check_func,$(B2))
	$(call layout,fast/ci_check.tcl,RAB_MODE=shift,$(B2)) $(call log,ci_check_shift,$(B2))
	$(call base2_scan_check,$(B2)/3_place.def,--scan-only)
	$(call equivalence,$(B2)/equiv,$(B2)/3_place.v,$(B2)/synth_stages,$(B2_RTL)) $(call log,equiv,$(B2))
	$(call scan_shift,$(B2)/scan_shift_place,$(B2)/3_place.v,$(B2)/scan_chains.txt)

base2-early: $(B2)/3_place.def
	signoff run $(B2_CONFIG) -j $(THREADS) --early $(B2)/3_place.def --out build/signoff/rab_base2_early

# Release 2.1: power recovery on the grade's second base
# The 2.0 copy, then power/rab_power.patch (RTL, and the expected REVISION of the reference model) on it. Synthesis
# and the routing, ECO and finish stages are the grade's. Placement (scan chains by gate branch, spares) and the
# clock tree (fine and macro gates) are the release's own, in power/. The start is the routed DEF of 2.0 as make
# rebuilds it, whose pins the release draws from fast/rab_fast_pins.txt.
P := build/rab_power
P_PATCH := power/rab_power.patch
P_RTL := $(RTL:%=$(P)/src/%)
P_CONFIG := signoff/rab_power.toml
P_HANDOFF := $(P)/handoff
P_SEARCH := --search power --search fast --search flow --search constraints

.PHONY: power-source power-synth power-start power-place power-cts power-layout power-handoff power-handoff-update \
        power-checks power-gate-report power-floorplan-check power-scan-shift power-xcheck power-handoff-check \
        power-spares power-picture power-trace power-ci-flow power-early power-seed-sweep power-walk-case \
        power-walk-base2 power-scan-faults signoff-2.0

power-source: $(P)/src/.patched
power-synth: $(P)/1_synth.v
power-place: $(P)/3_place.odb
power-cts: $(P)/4_cts.odb
power-layout: $(P)/final.gds $(VIEW_CORNERS:%=$(P)/final_%.lib)

$(P)/.source.inputs: FORCE
	@mkdir -p $(P)
	@$(STAMP) $@ $(sort $(wildcard rtl/*.sv rtl/sim/*.sv tb/*)) $(ECO_PATCH) $(M1_PATCH) $(M2_PATCH) $(B2_PATCH) $(P_PATCH)

$(P)/src/.patched: $(P)/.source.inputs
	rm -rf $(P)/src
	mkdir -p $(P)/src
	cp -r rtl tb $(P)/src/
	patch -d $(P)/src -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(P)/src -p1 -s --no-backup-if-mismatch < $(M1_PATCH)
	patch -d $(P)/src -p1 -s --no-backup-if-mismatch < $(M2_PATCH)
	patch -d $(P)/src -p1 -s --no-backup-if-mismatch < $(B2_PATCH)
	patch -d $(P)/src -p1 -s --no-backup-if-mismatch < $(P_PATCH)
	touch $@

$(P)/.1_synth.inputs: $(P)/src/.patched FORCE
	@$(STAMP) $@ $(P_RTL) $(FAST_SYNTH_SCRIPT) constraints/rab_fast_func.sdc --text "$(TOOL_VERSIONS)"

$(P)/1_synth.v: $(P)/.1_synth.inputs
	@mkdir -p $(P)/logs
	$(call synthesize_with,$(FAST_SYNTH_SCRIPT),constraints/rab_fast_func.sdc,$(P_RTL),$(P)) $(call log,1_synth,$(P))

power_script = $(if $(wildcard power/$(1).tcl),power/$(1).tcl,fast/$(1).tcl)
define power_stage
$(P)/.$(1).inputs: $(2) FORCE
	@$$(STAMP) $$@ $(2) $(call power_script,$(1)) $(FAST_SDC) fast/rab_fast_pins.txt $(P_SEARCH) --text "$$(TOOL_VERSIONS)"
endef
$(eval $(call power_stage,2_floorplan,$(P)/1_synth.v))
$(eval $(call power_stage,3_place,$(P)/2_floorplan.odb))
$(eval $(call power_stage,4_cts,$(P)/3_place.odb))
$(eval $(call power_stage,5_route,$(P)/4_cts.odb))
$(eval $(call power_stage,6_eco,$(P)/5_route.odb))
$(eval $(call power_stage,7_finish,$(P)/6_eco.odb))

$(P)/%.odb: $(P)/.%.inputs
	@mkdir -p $(P)/logs $(P)/reports
	$(call layout,$(call power_script,$*),,$(P)) $(call log,$*,$(P))

$(P)/final.gds: $(P)/.7_finish.inputs
	@mkdir -p $(P)/logs
	$(call layout,fast/7_finish.tcl,,$(P)) $(call log,7_finish,$(P))

$(P)/final_%.lib: $(P)/final.gds fast/7_views.tcl
	$(call layout,fast/7_views.tcl,RAB_VIEW_CORNER=$*,$(P)) $(call log,7_views_$*,$(P))

# The footprint start: the routed DEF of 2.0 as make rebuilds it at eight threads, whose pins the release draws
power-start: $(P)/.start

$(P)/.start: $(B2)/final.gds power/rab_power_start.txt scripts/check_start.py scripts/pins_from_def.py fast/rab_fast_pins.txt
	@mkdir -p $(P)
	python3 scripts/check_start.py power/rab_power_start.txt --threads $(THREADS) \
	    --stamps '.1_synth.inputs' --stamps '.7_finish.inputs'
	python3 scripts/pins_from_def.py $(B2)/final.def $(P)/start_pins.txt
	diff fast/rab_fast_pins.txt $(P)/start_pins.txt
	touch $@

# Hand-off views of release 2.1, built into $(P_HANDOFF) and committed in handoff/power/
power-handoff: $(TEXT_VIEWS:%=$(P_HANDOFF)/%) $(P_HANDOFF)/rab_gate_report.txt
	cp $(P)/final.gds $(P_HANDOFF)/rab.gds
	cp $(P)/final.odb $(P_HANDOFF)/rab.odb
	cp $(P)/final.v $(P_HANDOFF)/rab.v
	cp $(P)/final.spef $(P_HANDOFF)/rab.spef

$(P_HANDOFF)/rab.lef: $(P)/final.gds scripts/handoff_view.py
	@mkdir -p $(P_HANDOFF)
	python3 scripts/handoff_view.py $(P)/final.lef $@

$(P_HANDOFF)/rab_%.lib: $(P)/final_%.lib scripts/handoff_view.py
	@mkdir -p $(P_HANDOFF)
	python3 scripts/handoff_view.py $< $@

$(P_HANDOFF)/rab_pin_order.txt: $(P)/final.gds scripts/handoff_view.py
	@mkdir -p $(P_HANDOFF)
	python3 scripts/handoff_view.py $(P)/pin_order.txt $@

$(P_HANDOFF)/rab_%.sdc: $(P)/final.gds fast/handoff_sdc.tcl $(FAST_SDC)
	@mkdir -p $(P_HANDOFF)
	$(call layout,fast/handoff_sdc.tcl,RAB_MODE=$*,$(P)) $(call log,handoff_sdc_$*,$(P))

$(P_HANDOFF)/rab_gate_report.txt: $(P)/reports/gate_report.txt
	@mkdir -p $(P_HANDOFF)
	cp $< $@

power-handoff-update: $(TEXT_VIEWS:%=$(P_HANDOFF)/%) $(P_HANDOFF)/rab_gate_report.txt
	@mkdir -p handoff/power
	cp $^ handoff/power/

power-picture: $(P)/final.gds scripts/layout_picture.py
	python3 scripts/layout_picture.py --def $(P)/final.def --out runs/layout_power.png \
	    --lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	          $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

# The project's own checks on the release's layout
power-checks: power-floorplan-check power-scan-shift power-gate-report power-xcheck power-handoff-check \
              power-spares power-trace power-walk-base2 power-walk-case power-scan-faults

# Gate report and clock targets with the walk through every gate, in func and shift
power-gate-report: $(P)/reports/gate_report.txt

$(P)/reports/gate_report.txt: $(P)/final.gds power/gate_report.tcl power/gate_report.py power/check_clock_targets.py
	$(call layout,power/gate_report.tcl,RAB_MODE=func RAB_DB=$(P)/final.odb,$(P)) $(call log,gate_report_func,$(P))
	$(call layout,power/gate_report.tcl,RAB_MODE=shift RAB_DB=$(P)/final.odb,$(P)) $(call log,gate_report_shift,$(P))
	echo "# Regional and fine gates of release 2.1 at SS in func, and the clock targets in func and shift" > $@.part
	python3 power/gate_report.py --reports $(P)/reports >> $@.part || { cat $@.part; exit 1; }
	python3 power/check_clock_targets.py --reports $(P)/reports >> $@.part || { cat $@.part; exit 1; }
	cat $@.part
	mv $@.part $@

power-handoff-check: $(P_HANDOFF)/rab_func.sdc $(P_HANDOFF)/rab_shift.sdc fast/handoff_sdc_check.tcl
	$(call layout,fast/handoff_sdc_check.tcl,,$(P)) $(call log,handoff_check,$(P))
	grep -E "^(func|shift) " $(P)/logs/handoff_check.log

# The floorplan check with the release's scan rules (power/check_scan.py): chains by gate branch, a lockup latch
# at every step between branches, the chain ends' clocks and the synchronizer rule
power_scan_check = python3 power/check_scan.py --def $(1) --chains $(P)/scan_chains.txt --spares spare_ --scan-vt L,SL $(2)

power-floorplan-check: $(P)/final.gds
	$(call power_scan_check,$(P)/final.def)

power-scan-shift: $(P)/final.gds
	$(call scan_shift,$(P)/scan_shift,$(P)/final.v,$(P)/scan_chains.txt)

power-xcheck: $(P)/src/.patched
	tools/xcheck/xcheck.sh build/xcheck_power $(P)/src/rtl $(P)/src/tb

power-spares: $(P)/final.gds scripts/spare_report.py
	python3 scripts/spare_report.py $(P)/final.def > $(P)/reports/spare_report.txt || { cat $(P)/reports/spare_report.txt; exit 1; }
	cat $(P)/reports/spare_report.txt

power-trace: $(P)/final.gds eco/metal2/trace_cones.tcl eco/metal2/cones.tcl
	$(call layout,eco/metal2/trace_cones.tcl,RAB_TRACE_DB=$(P)/final.odb RAB_TRACE_OUT=$(P)/reports/trace_final.txt \
	    RAB_TRACE_EXPECT_NONE=1,$(P)) $(call log,trace_final,$(P))
	tail -1 $(P)/logs/trace_final.log

# The register and reset runs of the 2.0 bench on the 2.1 sources at seeds 1 to 20 in both simulators (outside
# sign-off and CI; the Verilator build takes about 40 minutes)
power-seed-sweep: $(P)/src/.patched base2/seed_sweep.py
	$(call cell_models,$(B)/cells)
	SIMULATE='$(SIMULATE)' python3 base2/seed_sweep.py --rtl $(P)/src/rtl --bench $(P)/src/tb \
	    --build build/seed_sweep_power --threads $(THREADS)

# The release's scan rules, each seen to fail on a copy of the layout with a fault planted
power-scan-faults: $(P)/final.gds power/check_scan.py power/scan_faults.py
	@mkdir -p build/scan_faults
	TMPDIR=$(CURDIR)/build/scan_faults $(call power_scan_check,$(P)/final.def,--self-test)

# CI of the release: flow through placement, its checks and early sign-off
$(P)/3_place.def: $(P)/3_place.odb

power-ci-flow: $(P)/3_place.def fast/ci_check.tcl $(FAST_SDC)
	$(call layout,fast/ci_check.tcl,RAB_MODE=func,$(P)) $(call log,ci_check_func,$(P))
	$(call layout,fast/ci_check.tcl,RAB_MODE=shift,$(P)) $(call log,ci_check_shift,$(P))
	$(call power_scan_check,$(P)/3_place.def,--scan-only)
	$(call equivalence,$(P)/equiv,$(P)/3_place.v,$(P)/synth_stages,$(P_RTL)) $(call log,equiv,$(P))
	$(call scan_shift,$(P)/scan_shift_place,$(P)/3_place.v,$(P)/scan_chains.txt)

power-early: $(P)/3_place.def
	signoff run $(P_CONFIG) -j $(THREADS) --early $(P)/3_place.def --out build/signoff/rab_power_early

# Sink walk through every gate: on the 2.0 layout it must give 2.0's figures, and on the case of a register behind
# two gates (power/cases) it must see that register and fail the insertion target
W := build/clock_walk

power-walk-case: power/cases/two_gates.v power/cases/two_gates.sdc power/cases/two_gates.tcl power/gate_report.tcl \
                 power/check_walk_case.py power/check_clock_targets.py
	@mkdir -p $(W)/case/logs
	$(call layout,power/cases/two_gates.tcl,RAB_MODE=func,$(W)/case) $(call log,two_gates,$(W)/case)
	python3 power/check_walk_case.py --reports $(W)/case/reports

power-walk-base2: $(W)/base2/reports/walk_check.txt

$(W)/base2/reports/walk_check.txt: $(B2)/final.gds power/gate_report.tcl power/gate_report.py power/check_clock_targets.py \
                                   power/check_walk_base2.py
	@mkdir -p $(W)/base2/logs
	$(call layout,power/gate_report.tcl,RAB_MODE=func RAB_DB=$(B2)/final.odb,$(W)/base2) $(call log,gate_report_func,$(W)/base2)
	$(call layout,power/gate_report.tcl,RAB_MODE=shift RAB_DB=$(B2)/final.odb,$(W)/base2) $(call log,gate_report_shift,$(W)/base2)
	python3 power/gate_report.py --reports $(W)/base2/reports > $@.part || { cat $@.part; exit 1; }
	python3 power/check_clock_targets.py --reports $(W)/base2/reports >> $@.part || { cat $@.part; exit 1; }
	python3 power/check_walk_base2.py --reports $(W)/base2/reports >> $@.part || { cat $@.part; exit 1; }
	cat $@.part
	mv $@.part $@

# Release 2.1.1: the head timeout's reset value, built from RTL in the footprint of release 2.1
T := build/rab_timeout
T_PATCH := timeout/rab_timeout.patch
T_RTL := $(RTL:%=$(T)/src/%)
T_CONFIG := signoff/rab_timeout.toml
T_HANDOFF := $(T)/handoff
T_TEXT_VIEWS := $(TEXT_VIEWS) rab_scan_chains.txt rab_gate_report.txt

.PHONY: timeout-source timeout-synth timeout-start timeout-place timeout-cts timeout-layout timeout-handoff \
        timeout-handoff-update timeout-checks timeout-gate-report timeout-floorplan-check timeout-scan-shift \
        timeout-xcheck timeout-handoff-check timeout-spares timeout-picture timeout-trace timeout-ci-flow \
        timeout-early timeout-seed-sweep timeout-scan-faults timeout-chain-view-faults signoff-2.1

timeout-source: $(T)/src/.patched
timeout-synth: $(T)/1_synth.v
timeout-place: $(T)/3_place.odb
timeout-cts: $(T)/4_cts.odb
timeout-layout: $(T)/final.gds $(VIEW_CORNERS:%=$(T)/final_%.lib)

$(T)/.source.inputs: FORCE
	@mkdir -p $(T)
	@$(STAMP) $@ $(sort $(wildcard rtl/*.sv rtl/sim/*.sv tb/*)) $(ECO_PATCH) $(M1_PATCH) $(M2_PATCH) $(B2_PATCH) $(P_PATCH) \
	    $(T_PATCH)

$(T)/src/.patched: $(T)/.source.inputs
	rm -rf $(T)/src
	mkdir -p $(T)/src
	cp -r rtl tb $(T)/src/
	for patch in $(ECO_PATCH) $(M1_PATCH) $(M2_PATCH) $(B2_PATCH) $(P_PATCH) $(T_PATCH); do \
	    patch -d $(T)/src -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(T)/.1_synth.inputs: $(T)/src/.patched FORCE
	@$(STAMP) $@ $(T_RTL) $(FAST_SYNTH_SCRIPT) constraints/rab_fast_func.sdc --text "$(TOOL_VERSIONS)"

$(T)/1_synth.v: $(T)/.1_synth.inputs
	@mkdir -p $(T)/logs
	$(call synthesize_with,$(FAST_SYNTH_SCRIPT),constraints/rab_fast_func.sdc,$(T_RTL),$(T)) $(call log,1_synth,$(T))

# The stage scripts of release 2.1, where the release has none of its own
timeout_script = $(if $(wildcard timeout/$(1).tcl),timeout/$(1).tcl,$(call power_script,$(1)))
T_SEARCH := --search timeout $(P_SEARCH)
define timeout_stage
$(T)/.$(1).inputs: $(2) FORCE
	@$$(STAMP) $$@ $(2) $(call timeout_script,$(1)) $(FAST_SDC) fast/rab_fast_pins.txt $(T_SEARCH) --text "$$(TOOL_VERSIONS)"
endef
$(eval $(call timeout_stage,2_floorplan,$(T)/1_synth.v))
$(eval $(call timeout_stage,3_place,$(T)/2_floorplan.odb))
$(eval $(call timeout_stage,4_cts,$(T)/3_place.odb))
$(eval $(call timeout_stage,5_route,$(T)/4_cts.odb))
$(eval $(call timeout_stage,6_eco,$(T)/5_route.odb))
$(eval $(call timeout_stage,7_finish,$(T)/6_eco.odb))

$(T)/%.odb: $(T)/.%.inputs
	@mkdir -p $(T)/logs $(T)/reports
	$(call layout,$(call timeout_script,$*),,$(T)) $(call log,$*,$(T))

$(T)/final.gds: $(T)/.7_finish.inputs
	@mkdir -p $(T)/logs
	$(call layout,fast/7_finish.tcl,,$(T)) $(call log,7_finish,$(T))

$(T)/final_%.lib: $(T)/final.gds fast/7_views.tcl
	$(call layout,fast/7_views.tcl,RAB_VIEW_CORNER=$*,$(T)) $(call log,7_views_$*,$(T))

# The footprint start: the routed DEF of 2.1 as make rebuilds it at eight threads, whose pins the release draws
timeout-start: $(T)/.start

$(T)/.start: $(P)/final.gds timeout/rab_timeout_start.txt scripts/check_start.py scripts/pins_from_def.py \
             fast/rab_fast_pins.txt
	@mkdir -p $(T)
	python3 scripts/check_start.py timeout/rab_timeout_start.txt --threads $(THREADS) \
	    --stamps '.1_synth.inputs' --stamps '.7_finish.inputs'
	python3 scripts/pins_from_def.py $(P)/final.def $(T)/start_pins.txt
	diff fast/rab_fast_pins.txt $(T)/start_pins.txt
	touch $@

# Hand-off views of release 2.1.1, built into $(T_HANDOFF) and the text views committed in handoff/timeout/
timeout-handoff: $(T_TEXT_VIEWS:%=$(T_HANDOFF)/%)
	cp $(T)/final.gds $(T_HANDOFF)/rab.gds
	cp $(T)/final.odb $(T_HANDOFF)/rab.odb
	cp $(T)/final.v $(T_HANDOFF)/rab.v
	cp $(T)/final.spef $(T_HANDOFF)/rab.spef
	sha256sum $(T_HANDOFF)/rab.gds $(T_HANDOFF)/rab.odb $(T_HANDOFF)/rab.v $(T_HANDOFF)/rab.spef $(T)/final.def

$(T_HANDOFF)/rab.lef: $(T)/final.gds scripts/handoff_view.py
	@mkdir -p $(T_HANDOFF)
	python3 scripts/handoff_view.py $(T)/final.lef $@

$(T_HANDOFF)/rab_%.lib: $(T)/final_%.lib scripts/handoff_view.py
	@mkdir -p $(T_HANDOFF)
	python3 scripts/handoff_view.py $< $@

$(T_HANDOFF)/rab_pin_order.txt: $(T)/final.gds scripts/handoff_view.py
	@mkdir -p $(T_HANDOFF)
	python3 scripts/handoff_view.py $(T)/pin_order.txt $@

$(T_HANDOFF)/rab_%.sdc: $(T)/final.gds fast/handoff_sdc.tcl $(FAST_SDC)
	@mkdir -p $(T_HANDOFF)
	$(call layout,fast/handoff_sdc.tcl,RAB_MODE=$*,$(T)) $(call log,handoff_sdc_$*,$(T))

$(T_HANDOFF)/rab_gate_report.txt: $(T)/reports/gate_report.txt
	@mkdir -p $(T_HANDOFF)
	cp $< $@

# The chain order, each chain's length and its output parity as the scan shift of the routed netlist saw them
$(T_HANDOFF)/rab_scan_chains.txt: $(T)/scan_shift/scan_shift.log $(T)/scan_chains.txt timeout/chain_view.py
	@mkdir -p $(T_HANDOFF)
	python3 timeout/chain_view.py --chains $(T)/scan_chains.txt --shift-log $(T)/scan_shift/scan_shift.log \
	    --release 2.1.1 --out $@

timeout-handoff-update: $(T_TEXT_VIEWS:%=$(T_HANDOFF)/%)
	@mkdir -p handoff/timeout
	cp $^ handoff/timeout/

timeout-picture: $(T)/final.gds scripts/layout_picture.py
	python3 scripts/layout_picture.py --def $(T)/final.def --out runs/layout_timeout.png \
	    --lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	          $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

# The project's own checks on the release's layout, with the walk checks of the gate report
timeout-checks: timeout-floorplan-check timeout-scan-shift timeout-gate-report timeout-xcheck timeout-handoff-check \
                timeout-spares timeout-trace power-walk-base2 power-walk-case timeout-scan-faults timeout-chain-view-faults

timeout-gate-report: $(T)/reports/gate_report.txt

$(T)/reports/gate_report.txt: $(T)/final.gds power/gate_report.tcl power/gate_report.py power/check_clock_targets.py
	$(call layout,power/gate_report.tcl,RAB_MODE=func RAB_DB=$(T)/final.odb,$(T)) $(call log,gate_report_func,$(T))
	$(call layout,power/gate_report.tcl,RAB_MODE=shift RAB_DB=$(T)/final.odb,$(T)) $(call log,gate_report_shift,$(T))
	echo "# Regional and fine gates of release 2.1.1 at SS in func, and the clock targets in func and shift" > $@.part
	python3 power/gate_report.py --reports $(T)/reports >> $@.part || { cat $@.part; exit 1; }
	python3 power/check_clock_targets.py --reports $(T)/reports >> $@.part || { cat $@.part; exit 1; }
	cat $@.part
	mv $@.part $@

timeout-handoff-check: $(T_HANDOFF)/rab_func.sdc $(T_HANDOFF)/rab_shift.sdc fast/handoff_sdc_check.tcl
	$(call layout,fast/handoff_sdc_check.tcl,,$(T)) $(call log,handoff_check,$(T))
	grep -E "^(func|shift) " $(T)/logs/handoff_check.log

# The floorplan check with the scan rules of release 2.1 (power/check_scan.py)
timeout_scan_check = python3 power/check_scan.py --def $(1) --chains $(T)/scan_chains.txt --spares spare_ --scan-vt L,SL $(2)

timeout-floorplan-check: $(T)/final.gds
	$(call timeout_scan_check,$(T)/final.def)

timeout-scan-shift: $(T)/scan_shift/scan_shift.log

$(T)/scan_shift/scan_shift.log: $(T)/final.gds scripts/scan_shift_tb.py
	$(call scan_shift,$(T)/scan_shift,$(T)/final.v,$(T)/scan_chains.txt)

timeout-xcheck: $(T)/src/.patched
	tools/xcheck/xcheck.sh build/xcheck_timeout $(T)/src/rtl $(T)/src/tb

timeout-spares: $(T)/final.gds scripts/spare_report.py
	python3 scripts/spare_report.py $(T)/final.def > $(T)/reports/spare_report.txt || { cat $(T)/reports/spare_report.txt; exit 1; }
	cat $(T)/reports/spare_report.txt

timeout-trace: $(T)/final.gds eco/metal2/trace_cones.tcl eco/metal2/cones.tcl
	$(call layout,eco/metal2/trace_cones.tcl,RAB_TRACE_DB=$(T)/final.odb RAB_TRACE_OUT=$(T)/reports/trace_final.txt \
	    RAB_TRACE_EXPECT_NONE=1,$(T)) $(call log,trace_final,$(T))
	tail -1 $(T)/logs/trace_final.log

# The register and reset runs, and the runs that the release changed, at seeds 1 to 20 in both simulators
# (outside sign-off and CI)
timeout-seed-sweep: $(T)/src/.patched base2/seed_sweep.py
	$(call cell_models,$(B)/cells)
	SIMULATE='$(SIMULATE)' python3 base2/seed_sweep.py --rtl $(T)/src/rtl --bench $(T)/src/tb \
	    --build build/seed_sweep_timeout --threads $(THREADS) \
	    --runs registers core_reset cfg_reset both_resets head_timeout xoff edges

# The scan rules, each seen to fail on a copy of the layout with a fault planted
timeout-scan-faults: $(T)/final.gds power/check_scan.py power/scan_faults.py
	@mkdir -p build/scan_faults_timeout
	TMPDIR=$(CURDIR)/build/scan_faults_timeout $(call timeout_scan_check,$(T)/final.def,--self-test)

# The chain view's own checks, each seen to fail on a copy of its inputs with a fault planted
timeout-chain-view-faults: $(T)/scan_shift/scan_shift.log $(T)/scan_chains.txt timeout/chain_view.py
	@mkdir -p build/chain_view_faults
	python3 timeout/chain_view.py --chains $(T)/scan_chains.txt --shift-log $(T)/scan_shift/scan_shift.log \
	    --release 2.1.1 --self-test build/chain_view_faults

# CI of the release: flow through placement, its checks and early sign-off
$(T)/3_place.def: $(T)/3_place.odb

timeout-ci-flow: $(T)/3_place.def fast/ci_check.tcl $(FAST_SDC)
	$(call layout,fast/ci_check.tcl,RAB_MODE=func,$(T)) $(call log,ci_check_func,$(T))
	$(call layout,fast/ci_check.tcl,RAB_MODE=shift,$(T)) $(call log,ci_check_shift,$(T))
	$(call timeout_scan_check,$(T)/3_place.def,--scan-only)
	$(call equivalence,$(T)/equiv,$(T)/3_place.v,$(T)/synth_stages,$(T_RTL)) $(call log,equiv,$(T))
	$(call scan_shift,$(T)/scan_shift_place,$(T)/3_place.v,$(T)/scan_chains.txt)

timeout-early: $(T)/3_place.def
	signoff run $(T_CONFIG) -j $(THREADS) --early $(T)/3_place.def --out build/signoff/rab_timeout_early

# Sign-off
# Release 2.1.1 is signed off: 1.0 rebuilt to its hash, the 1.1 ECO on it, the grade, the 1.3 change, the 1.4 fix,
# the 2.0 base and 2.1 each rebuilt to its hash, then 2.1.1 from RTL in the footprint of the 2.1 layout, its
# hand-off views, its configuration and the project's own checks on its layout. SIGNOFF_FLAGS takes --record for
# the run of record and --release for a release.
signoff: finish eco-synth eco-layout fast-start fast-layout metal1-synth metal1-start metal1-layout metal2-synth \
         metal2-start metal2-layout base2-start base2-synth base2-layout power-start power-synth power-layout \
         timeout-start timeout-synth timeout-layout timeout-handoff
	signoff run $(T_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) timeout-checks

# Release 2.1 on its own build: 1.0, the 1.1 ECO, the grade, the 1.3 change, the 1.4 fix, the base, 2.1, its
# hand-off views, its configuration and the project's own checks on its layout
signoff-2.1: finish eco-synth eco-layout fast-start fast-layout metal1-synth metal1-start metal1-layout metal2-synth \
             metal2-start metal2-layout base2-start base2-synth base2-layout power-start power-synth power-layout \
             power-handoff
	signoff run $(P_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) power-checks

# Release 2.0 on its own build: 1.0, the 1.1 ECO, the grade, the 1.3 change, the 1.4 fix, the base, its hand-off
# views, its configuration and the project's own checks on its layout
signoff-2.0: finish eco-synth eco-layout fast-start fast-layout metal1-synth metal1-start metal1-layout metal2-synth \
             metal2-start metal2-layout base2-start base2-synth base2-layout base2-handoff
	signoff run $(B2_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) base2-checks

# Release 1.4 on its own build: 1.0, the 1.1 ECO, the grade, the 1.3 change, the 1.4 fix, its hand-off views, its
# configuration and the project's own checks on its layout
signoff-1.4: finish eco-synth eco-layout fast-start fast-layout metal1-synth metal1-start metal1-layout metal2-synth \
             metal2-start metal2-layout metal2-handoff
	signoff run $(M2_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) metal2-checks

# Release 1.3 on its own build: 1.0, the 1.1 ECO, the grade, the 1.3 change, its hand-off views, its configuration
# and the project's own checks on its layout
signoff-1.3: finish eco-synth eco-layout fast-start fast-layout metal1-synth metal1-start metal1-layout metal1-handoff
	signoff run $(M1_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) metal1-checks

# Release 1.2 on its own build: 1.0, the 1.1 ECO on it, the grade, its hand-off views, its configuration and the
# project's own checks on its layout
signoff-1.2: finish eco-synth eco-layout fast-start fast-layout fast-handoff
	signoff run $(FAST_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) fast-checks

# Release 1.1 on its own build: the 1.0 build, the ECO on it, its hand-off views, the ECO configuration and
# the project's own checks
signoff-1.1: finish eco-synth eco-layout handoff
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) checks

# Release 1.0 on its own build; its hand-off views are no longer the committed ones
signoff-1.0: finish
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

checks: floorplan-check scan-shift gate-report xcheck handoff-check

# Hand-off constraints timed against the source constraints, each mode and corner in a session of its own
handoff-check: $(HANDOFF)/rab_func.sdc $(HANDOFF)/rab_shift.sdc flow/handoff_sdc_check.tcl
	$(call layout,flow/handoff_sdc_check.tcl,,$(R)) $(call log,handoff_check,$(R))
	grep -E "^(func|shift) " $(R)/logs/handoff_check.log

floorplan-check: $(R)/final.gds
	python3 scripts/check_floorplan.py --def $(R)/final.def --chains $(R)/scan_chains.txt

# Four-state run: no control output unknown after reset
xcheck: $(E)/src/.patched
	tools/xcheck/xcheck.sh build/xcheck $(E)/src/rtl $(E)/src/tb

scan-shift: $(R)/final.gds
	$(call scan_shift,$(R)/scan_shift,$(R)/final.v,$(R)/scan_chains.txt)

gate-report: $(R)/reports/gate_report.txt

$(R)/reports/gate_report.txt: $(R)/final.gds flow/gate_report.tcl scripts/gate_report.py scripts/check_clock_targets.py
	$(call layout,flow/gate_report.tcl,RAB_MODE=func RAB_DB=$(R)/final.odb,$(R)) $(call log,gate_report_func,$(R))
	$(call layout,flow/gate_report.tcl,RAB_MODE=shift RAB_DB=$(R)/final.odb,$(R)) $(call log,gate_report_shift,$(R))
	echo "# Regional gates of the routed block at SS in func, and the clock targets in func and shift" > $@.part
	python3 scripts/gate_report.py --reports $(R)/reports >> $@.part || { cat $@.part; exit 1; }
	python3 scripts/check_clock_targets.py --reports $(R)/reports >> $@.part || { cat $@.part; exit 1; }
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
