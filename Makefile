# ============================================================================
# Makefile : Firefinch-TSC build, flow and checks
# ============================================================================

SHELL     := /bin/bash
FLOW      := build/flow
OPENROAD  := openroad -no_init -no_splash -threads 4 -exit
YOSYS     := yosys -q
RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC       := constraints/firefinch_func.sdc
SDC_SHIFT := constraints/firefinch_shift.sdc
LIBRARY   := flow/config.tcl flow/lib.tcl

# Name of the run that the generated documents quote, as in runs/
RUN       ?= the last build

.PHONY: all synth lanes floorplan scan place cts hold route detail eco_shift eco eco_hold eco_fix eco_close eco_final finish views signoff picture check check-cases early layout model bench scan-shift scan-shift-case reset-x reset-x-case shift-capture shift-capture-case signal-layers signal-layers-case antenna-layers antenna-layers-case drc-cuts drc-cuts-case fill-rules power-ratio power-ratio-case pinout pinout-case clock-tree clock-tree-case ci clean FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes.  Each stamp holds
# the inputs' sha256 and is rewritten only when that differs, so that make
# sees a new date on the stamp only then.  Synthesis reads only the file
# list of design.json, which the names in the sums already cover, so the
# testbench's entries there leave it alone.
inputs_synth     := flow/synth.tcl flow/config.tcl $(RTL)
inputs_floorplan := flow/floorplan.tcl $(LIBRARY) $(FLOW)/synth.v
inputs_pads      := flow/pads.tcl $(LIBRARY) $(FLOW)/floorplan.odb
inputs_macros    := flow/macros.tcl $(LIBRARY) $(FLOW)/pads.odb
inputs_pdn       := flow/pdn.tcl $(LIBRARY) $(FLOW)/macros.odb
inputs_scan      := flow/scan.tcl $(LIBRARY) $(FLOW)/pdn.odb
inputs_place     := flow/place.tcl $(LIBRARY) $(FLOW)/scan.odb $(SDC)
inputs_cts       := flow/cts.tcl flow/leaf_lib.tcl $(LIBRARY) $(FLOW)/place.odb $(SDC)
inputs_hold      := flow/hold.tcl $(LIBRARY) $(FLOW)/cts.odb $(SDC_SHIFT)
inputs_route     := flow/route.tcl flow/chains.tcl flow/eco_lib.tcl $(LIBRARY) $(FLOW)/hold.odb $(SDC)
inputs_detail    := flow/detail.tcl $(LIBRARY) $(FLOW)/route.odb $(SDC)
inputs_eco_shift := flow/eco_shift.tcl $(LIBRARY) $(FLOW)/detail.odb $(SDC_SHIFT)
inputs_eco       := flow/eco.tcl flow/eco_lib.tcl flow/chains.tcl flow/drivers.tcl flow/extract.tcl $(LIBRARY) $(FLOW)/eco_shift.odb $(SDC)
inputs_eco_hold  := flow/eco_hold.tcl flow/eco_lib.tcl flow/extract.tcl $(LIBRARY) $(FLOW)/eco.odb $(SDC_SHIFT)
inputs_eco_fix   := flow/eco_fix.tcl flow/eco_lib.tcl flow/leaf_lib.tcl flow/extract.tcl $(LIBRARY) $(FLOW)/eco_hold.odb $(SDC)
inputs_eco_close := flow/eco_close.tcl flow/chains.tcl flow/eco_lib.tcl flow/leaf_lib.tcl flow/extract.tcl $(LIBRARY) $(FLOW)/eco_fix.odb $(SDC)
inputs_eco_final := flow/eco_final.tcl flow/eco_lib.tcl flow/extract.tcl $(LIBRARY) $(FLOW)/eco_close.odb $(SDC_SHIFT)
inputs_finish    := flow/finish.tcl flow/stream.py flow/fill.py flow/metal_fill.py $(LIBRARY) $(FLOW)/eco_final.odb

$(FLOW)/%.stamp: FORCE
	@mkdir -p $(FLOW)
	@sum=$$(sha256sum $(inputs_$*) 2>/dev/null | sha256sum); \
	if [ "$$sum" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$sum" > $@; fi

$(FLOW)/lanes/%/synth.stamp: FORCE
	@mkdir -p $(@D)
	@sum=$$(sha256sum $(inputs_synth) 2>/dev/null | sha256sum); \
	if [ "$$sum" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$sum" > $@; fi

.PRECIOUS: $(FLOW)/%.stamp $(FLOW)/lanes/%/synth.stamp

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(FLOW)/synth.v: $(FLOW)/synth.stamp
	$(YOSYS) -l $(FLOW)/synth.log -c flow/synth.tcl

$(FLOW)/%.odb: $(FLOW)/%.stamp
	$(OPENROAD) -log $(FLOW)/$*.log flow/$*.tcl

# Each stamp is taken once the stage before it is up to date.
$(FLOW)/floorplan.stamp: $(FLOW)/synth.v
$(FLOW)/pads.stamp:      $(FLOW)/floorplan.odb
$(FLOW)/macros.stamp:    $(FLOW)/pads.odb
$(FLOW)/pdn.stamp:       $(FLOW)/macros.odb
$(FLOW)/scan.stamp:      $(FLOW)/pdn.odb
$(FLOW)/place.stamp:     $(FLOW)/scan.odb
$(FLOW)/cts.stamp:       $(FLOW)/place.odb
$(FLOW)/hold.stamp:      $(FLOW)/cts.odb
$(FLOW)/route.stamp:     $(FLOW)/hold.odb
$(FLOW)/detail.stamp:    $(FLOW)/route.odb
$(FLOW)/eco_shift.stamp: $(FLOW)/detail.odb
$(FLOW)/eco.stamp:       $(FLOW)/eco_shift.odb
$(FLOW)/eco_hold.stamp:  $(FLOW)/eco.odb
$(FLOW)/eco_fix.stamp:   $(FLOW)/eco_hold.odb
$(FLOW)/eco_close.stamp: $(FLOW)/eco_fix.odb
$(FLOW)/eco_final.stamp: $(FLOW)/eco_close.odb
$(FLOW)/finish.stamp:    $(FLOW)/eco_final.odb

synth:     $(FLOW)/synth.v
floorplan: $(FLOW)/pdn.odb
scan:      $(FLOW)/scan.odb
place:     $(FLOW)/place.odb
cts:       $(FLOW)/cts.odb
hold:      $(FLOW)/hold.odb
route:     $(FLOW)/route.odb
detail:    $(FLOW)/detail.odb
eco_shift: $(FLOW)/eco_shift.odb
eco:       $(FLOW)/eco.odb
eco_hold:  $(FLOW)/eco_hold.odb
eco_fix:   $(FLOW)/eco_fix.odb
eco_close: $(FLOW)/eco_close.odb
eco_final: $(FLOW)/eco_final.odb
finish:    $(FLOW)/finish.odb

# ----------------------------------------------------------------------------
# Timing views, one corner a session
# ----------------------------------------------------------------------------
# The finish stage writes the GDS, LEF, netlist and SPEF; each Liberty
# corner, each mode's SDC and the simulation netlist take a session of their
# own on the finished database.
VIEW_CORNERS  := slow typ fast
VIEW_MODES    := func doze shift
FINISH_VIEWS  := $(FLOW)/firefinch.gds $(FLOW)/firefinch.lef $(FLOW)/firefinch.v $(FLOW)/firefinch.spef
SESSION_VIEWS := $(VIEW_CORNERS:%=$(FLOW)/firefinch_%.lib) \
                 $(VIEW_CORNERS:%=$(FLOW)/firefinch_%.spef) \
                 $(VIEW_MODES:%=$(FLOW)/firefinch_%.sdc) \
                 $(FLOW)/firefinch_logic.v

$(FLOW)/firefinch_%.lib: $(FLOW)/finish.odb $(FLOW)/firefinch_%.spef flow/views.tcl $(LIBRARY) constraints/firefinch_func.sdc
	test -s $(FLOW)/firefinch_$*.spef
	VIEW=$* $(OPENROAD) -log $(FLOW)/views_$*.log flow/views.tcl
	test -s $@

$(FLOW)/firefinch_%.sdc: $(FLOW)/finish.odb flow/views.tcl $(LIBRARY) constraints/firefinch_%.sdc constraints/firefinch_func.sdc
	VIEW=$* $(OPENROAD) -log $(FLOW)/views_$*.log flow/views.tcl
	test -s $@

$(FLOW)/firefinch_logic.v: $(FLOW)/finish.odb flow/views.tcl $(LIBRARY)
	VIEW=logic $(OPENROAD) -log $(FLOW)/views_logic.log flow/views.tcl
	test -s $@

# The kit has one set of extraction rules, with nominal values.  Each corner's
# SPEF is that extraction with the corner's capacitance unit (spef_c_unit in
# flow/config.tcl: slow 1.12, fast 0.88, typical 1), as the flow's ECO stages
# read it.
spef_c_unit = $(shell sed -n 's/^set spef_c_unit($(1)) *//p' flow/config.tcl)
$(FLOW)/firefinch_typ.spef: $(FLOW)/finish.odb
	test -s $(FLOW)/firefinch.spef
	cp $(FLOW)/firefinch.spef $@

$(FLOW)/firefinch_%.spef: $(FLOW)/finish.odb flow/config.tcl
	test -s $(FLOW)/firefinch.spef
	test -n "$(call spef_c_unit,$*)"
	grep -q '^\*C_UNIT 1 PF$$' $(FLOW)/firefinch.spef
	sed -e '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(call spef_c_unit,$*) PF/' $(FLOW)/firefinch.spef > $@
	grep -q '^\*C_UNIT $(call spef_c_unit,$*) PF$$' $@

views: $(SESSION_VIEWS)
	@for view in $(FINISH_VIEWS) $(SESSION_VIEWS); do \
	    test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; \
	done
	@echo "views: $(words $(FINISH_VIEWS) $(SESSION_VIEWS)) views in $(FLOW)"

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
PICTURE_STAGE ?= place

$(FLOW)/layout.png: $(FLOW)/$(PICTURE_STAGE).odb flow/picture.tcl flow/picture.py $(LIBRARY)
	PICTURE_STAGE=$(PICTURE_STAGE) $(OPENROAD) -log $(FLOW)/picture.log flow/picture.tcl

picture: $(FLOW)/layout.png

# The README's picture, drawn from the finished GDS
PICTURE_WIDTH := $(shell sed -n 's/^set picture_width *//p' flow/config.tcl)

$(FLOW)/layout_gds.png: $(FLOW)/firefinch.gds flow/gds_picture.py $(LIBRARY)
	klayout -zz -rd gds=$< -rd image=$@ -rd width=$(PICTURE_WIDTH) -r flow/gds_picture.py

.PHONY: gds-picture
gds-picture: $(FLOW)/layout_gds.png

# ----------------------------------------------------------------------------
# Lane sweep
# ----------------------------------------------------------------------------
LANES := 3 4 5

$(FLOW)/lanes/%/synth.v: $(FLOW)/lanes/%/synth.stamp
	NUM_LANES=$* SYNTH_DIR=$(@D) $(YOSYS) -l $(@D)/synth.log -c flow/synth.tcl

$(FLOW)/lanes/cells.txt: $(foreach lanes,$(LANES),$(FLOW)/lanes/$(lanes)/synth.v)
	{ printf "%-5s %11s %12s\n" lanes logic_cells area_um2; \
	  cat $(foreach lanes,$(LANES),$(FLOW)/lanes/$(lanes)/synth_cells.txt); } > $@
	@cat $@

lanes: $(FLOW)/lanes/cells.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check: $(FLOW)/place.odb
	python3 flow/check_floorplan.py $(FLOW)/place.odb

# The check must fail on a database broken in five known ways.
check-cases: $(FLOW)/place.odb
	$(OPENROAD) -log $(FLOW)/bad_floorplan.log tests/cases/bad_floorplan.tcl
	! python3 flow/check_floorplan.py $(FLOW)/bad_floorplan.odb > $(FLOW)/bad_floorplan.txt
	grep -q "^FAIL macros/orientation/.*lane.0.*quadrature" $(FLOW)/bad_floorplan.txt
	grep -q "^FAIL pins/south" $(FLOW)/bad_floorplan.txt
	grep -q "^FAIL keepout/u_core.u_noise" $(FLOW)/bad_floorplan.txt
	grep -q "^FAIL scan/chain2" $(FLOW)/bad_floorplan.txt
	grep -q "^FAIL outline/die" $(FLOW)/bad_floorplan.txt
	@echo "check_floorplan.py fails on tests/cases/bad_floorplan.tcl as expected"

early: $(FLOW)/place.odb
	signoff run signoff/firefinch.toml --early $(FLOW)/place.odb

# Legal placement, macros and a connected grid on the placed database
layout: $(FLOW)/place.odb
	signoff run signoff/firefinch.toml --only placement,macros,grid

model:
	python3 -m unittest discover -s model -p 'test_*.py'

bench:
	signoff run signoff/firefinch.toml --only design,bench

# ----------------------------------------------------------------------------
# Own checks and their failing cases
# ----------------------------------------------------------------------------
SCAN_STAGE ?= place

scan-shift: $(FLOW)/$(SCAN_STAGE).odb
	python3 tests/scan_shift.py $(FLOW)/$(SCAN_STAGE).odb --work build/scan_shift

scan-shift-case: $(FLOW)/$(SCAN_STAGE).odb
	! python3 tests/scan_shift.py $(FLOW)/$(SCAN_STAGE).odb --break 2 --work build/scan_shift_case > build/scan_shift_case.txt
	grep -q "^FAIL chain 2" build/scan_shift_case.txt
	@echo "scan_shift.py fails on a broken chain 2 as expected"

# The shift mode's false paths to the scan flops' D pins and the clock
# gates' GATE pins rest on this proof.
shift-capture: $(FLOW)/$(SCAN_STAGE).odb
	python3 tests/shift_capture.py $(FLOW)/$(SCAN_STAGE).odb --work build/shift_capture

shift-capture-case: $(FLOW)/$(SCAN_STAGE).odb
	@mkdir -p build
	! python3 tests/shift_capture.py $(FLOW)/$(SCAN_STAGE).odb --liberty tests/cases/bad_scan_cell.lib --work build/shift_capture_case > build/shift_capture_case.txt
	grep -q "^FAIL sg13g2_sdf.*is not SCD" build/shift_capture_case.txt
	@echo "shift_capture.py fails on a scan flop whose select is inverted as expected"
	! python3 tests/shift_capture.py $(FLOW)/$(SCAN_STAGE).odb --gate-liberty tests/cases/bad_clock_gate.lib --work build/shift_capture_gate_case > build/shift_capture_gate_case.txt
	grep -q "^FAIL sg13g2_slgcp_1: with CLK low, SCE high" build/shift_capture_gate_case.txt
	@echo "shift_capture.py fails on a clock gate that its test enable does not open as expected"

# Stands in for signoff's top_layer item, which counts the ports on the bond
# pads' TopMetal2.
signal-layers: $(FLOW)/finish.odb
	python3 tests/signal_layers.py $(FLOW)/firefinch.def

signal-layers-case:
	@mkdir -p build
	! python3 tests/signal_layers.py tests/cases/bad_signal_layer.def > build/signal_layers_case.txt
	grep -q "^FAIL 1 signal nets above Metal5" build/signal_layers_case.txt
	@echo "signal_layers.py fails on a net routed on TopMetal1 as expected"

# The kit's antenna deck counts a diode on every layer once any layer joins
# it; this run counts it only from the layer that joins it, and so sees the
# SRAM inputs that signoff's antenna check takes from their LEF.
ANTENNA_THREADS ?= 4

antenna-layers: $(FLOW)/finish.odb
	python3 tests/antenna_layers.py $(FLOW)/firefinch.gds --out build/antenna_layers --threads $(ANTENNA_THREADS)

antenna-layers-case:
	@mkdir -p build/antenna_layers_case
	python3 tests/cases/antenna_gate.py build/antenna_layers_case/antenna_gate.gds
	! python3 tests/antenna_layers.py build/antenna_layers_case/antenna_gate.gds --top antenna_gate \
	    --out build/antenna_layers_case --threads 2 > build/antenna_layers_case.txt
	grep -q "^FAIL 7 antenna items at 1 gate shapes" build/antenna_layers_case.txt
	@echo "antenna_layers.py fails on a gate with 100 um of Metal1 and no diode as expected"

# The kit's main and extra rules on cuts of the finished GDS, since signoff
# leaves the extra rules out on a die this size (decks.extra_rules).  The
# windows are spread over the core, three more lie near its south-west
# corner and in its middle, and four over a pad of each side.  The filler
# layers of the whole die and the seal ring make two more cuts.
KLAYOUT_PYTHON ?= python3
DRC_JOBS       ?= 7
DRC_THREADS    ?= 2
DRC_WINDOWS    := --grid 8x4 \
                  --window 154.25,354.25,254.25,454.25 \
                  --window 951.76,759.50,1051.76,859.50 \
                  --window 1386.79,778.66,1486.79,878.66 \
                  --window 80,1420,180,1520 \
                  --window 1028,90,1128,190 \
                  --window 1084,2000,1184,2100 \
                  --window 4420,1032,4520,1132

drc-cuts: $(FLOW)/finish.odb
	$(KLAYOUT_PYTHON) tests/drc_cuts.py $(FLOW)/firefinch.gds --out build/drc_cuts --fill --seal $(DRC_WINDOWS) \
	    --jobs $(DRC_JOBS) --threads $(DRC_THREADS)

drc-cuts-case:
	@mkdir -p build/drc_cuts_case
	klayout -zz -r tests/cases/ragged_metal.py -rd output=build/drc_cuts_case/narrow_fill.gds -rd narrow_fill=1
	! $(KLAYOUT_PYTHON) tests/drc_cuts.py build/drc_cuts_case/narrow_fill.gds --top ragged_metal \
	    --out build/drc_cuts_case --window 15,15,285,285 --margin 5 --jobs 1 > build/drc_cuts_case.txt
	grep -q "^MARKER M2Fil.a1 1 in cut_00" build/drc_cuts_case.txt
	@echo "drc_cuts.py fails on a Metal2 filler 0.5 um wide as expected"

# Metal fill of routed-like wiring held to the same rules, in CI
fill-rules:
	@mkdir -p build/fill_rules
	klayout -zz -r tests/cases/ragged_metal.py -rd output=build/fill_rules/ragged_metal.gds
	klayout -zz -r flow/metal_fill.py -rd input=build/fill_rules/ragged_metal.gds \
	    -rd output=build/fill_rules/ragged_filled.gds -rd tile=100 -rd seal_margin=5 \
	    -rd layers=10,30,50,67 -rd threads=2
	$(KLAYOUT_PYTHON) tests/drc_cuts.py build/fill_rules/ragged_filled.gds --top ragged_metal \
	    --out build/fill_rules/cuts --window 15,15,285,285 --margin 5 --jobs 1

reset-x:
	python3 tests/reset_x.py --work build/reset_x

reset-x-case:
	@mkdir -p build
	! python3 tests/reset_x.py --drop-reset tsc_drvctl.drv_freq --work build/reset_x_case > build/reset_x_case.txt
	grep -q "^UNKNOWN.*drv_freq" build/reset_x_case.txt
	@echo "reset_x.py fails on drv_freq without its reset as expected"

# Idle and doze power of the routed netlist against full load.  The case
# reads the activity that power-ratio wrote, with idle and full load swapped.
power-ratio: $(FLOW)/finish.odb
	python3 tests/power_ratio.py --work build/power_ratio

power-ratio-case: $(FLOW)/finish.odb
	@mkdir -p build
	! python3 tests/power_ratio.py --activity build/power_ratio --swap idle,workload --work build/power_ratio_case > build/power_ratio_case.txt
	grep -q "^FAIL idle .*above full load" build/power_ratio_case.txt
	@echo "power_ratio.py fails with the idle and full-load activity swapped as expected"

# Insertion delay, skew and macro lead of the finished trees against the
# specification's clock tree targets.  The case turns two buffers of one
# branch below the performance counters' gate into delay cells.
clock-tree: $(FLOW)/finish.odb $(FLOW)/firefinch_slow.spef $(FLOW)/firefinch_fast.spef
	python3 tests/clock_tree.py $(FLOW)/finish.odb --work build/clock_tree

clock-tree-case: $(FLOW)/finish.odb
	@mkdir -p build/clock_tree_case
	CASE_DATABASE=$(FLOW)/finish.odb CASE_OUTPUT=build/clock_tree_case/late_branch.odb \
	    $(OPENROAD) -log build/clock_tree_case/late_branch.log tests/cases/late_gate_branch.tcl
	! python3 tests/clock_tree.py build/clock_tree_case/late_branch.odb --spef $(FLOW)/firefinch.spef \
	    --work build/clock_tree_case > build/clock_tree_case.txt
	grep -q "^FAIL clk skew in group u_core.u_regs.u_perf_gate.u_gate at slow" build/clock_tree_case.txt
	@echo "clock_tree.py fails on a delayed branch of the performance counters' gate as expected"

# Power and IR results page from the power-ratio folder and the sign-off
# output, for the run named by RUN.  The case reads a power-ratio summary
# without the slow corner's doze section.
.PHONY: power-results power-results-case results timing-summary-case
power-results:
	python3 flow/power_results.py --run "$(RUN)" --ratio build/power_ratio --signoff build/signoff/firefinch

# The results document: power and IR drop, then timing, both from the
# outputs of the run named by RUN.
results: power-results
	python3 flow/timing_summary.py --run "$(RUN)" --section 4 --signoff build/signoff/firefinch \
	    --clock-tree build/clock_tree/clock_tree.json --output doc/results_timing.rst

# The case renames the link pads in the slow Liberty view, which leaves the
# link group without a window.
timing-summary-case:
	@mkdir -p build/timing_summary_case
	sed -e 's/pin("lnk\([0-9]\)_/pin("other\1_/' $(FLOW)/firefinch_slow.lib > build/timing_summary_case/firefinch_slow.lib
	cp $(FLOW)/firefinch_typ.lib $(FLOW)/firefinch_fast.lib build/timing_summary_case/
	! python3 flow/timing_summary.py --run case --section 4 --signoff build/signoff/firefinch \
	    --clock-tree build/clock_tree/clock_tree.json --views build/timing_summary_case \
	    --output build/timing_summary_case/results_timing.rst > build/timing_summary_case.txt
	grep -q "^FAIL .*firefinch_slow.lib: no setup, hold or clock-to-output arc on the pins of lnk" build/timing_summary_case.txt
	@echo "timing_summary.py fails on a Liberty view without the link pads as expected"

power-results-case:
	@mkdir -p build/power_results_case
	! python3 flow/power_results.py --run case --ratio tests/cases/power_ratio_no_doze.json --output build/power_results_case/results_power.rst > build/power_results_case.txt
	grep -q "^FAIL .* has no section corners.slow.modes.doze" build/power_results_case.txt
	@echo "power_results.py fails on a power-ratio summary without the doze section as expected"

# The pinout of the finished database, which must keep the specification's
# pad order.  The case swaps the first two link pads.
PINOUT_RUN ?= $(RUN)

pinout: $(FLOW)/finish.odb
	python3 flow/pinout.py $(FLOW)/finish.odb --output doc/pinout.rst $(if $(PINOUT_RUN),--run "$(PINOUT_RUN)")

pinout-case: $(FLOW)/finish.odb
	rm -f build/pinout_case.rst
	$(OPENROAD) -log $(FLOW)/swap_pads.log tests/cases/swap_pads.tcl
	! python3 flow/pinout.py $(FLOW)/swap_pads.odb --output build/pinout_case.rst > build/pinout_case.txt
	grep -q "^FAIL order/south: slot 1 holds lnk0_d\[1\], specified lnk0_d\[0\]" build/pinout_case.txt
	test ! -e build/pinout_case.rst
	@echo "pinout.py fails on a database with two link pads swapped as expected"

ci: check check-cases early layout shift-capture shift-capture-case reset-x reset-x-case fill-rules drc-cuts-case
	signoff run signoff/firefinch.toml --only lock,design,bench,coverage,mutants

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# Every step runs, and the target fails at the end if any of them failed.
SIGNOFF_CORES ?= 12
SIGNOFF_FLAGS ?=

# signoff runs beside the project's own checks, which write their outputs
# under other folders; its log is shown once both are done.
signoff: $(FLOW)/finish.odb
	@status=0; \
	$(MAKE) views || status=1; \
	signoff run signoff/firefinch.toml -D stage=finish -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	    > $(FLOW)/signoff_run.log 2>&1 & judge=$$!; \
	python3 flow/check_floorplan.py $(FLOW)/place.odb || status=1; \
	$(MAKE) SCAN_STAGE=finish scan-shift scan-shift-case shift-capture shift-capture-case || status=1; \
	$(MAKE) signal-layers signal-layers-case reset-x reset-x-case || status=1; \
	$(MAKE) power-ratio power-ratio-case || status=1; \
	$(MAKE) pinout pinout-case || status=1; \
	$(MAKE) clock-tree clock-tree-case || status=1; \
	$(MAKE) antenna-layers antenna-layers-case || status=1; \
	$(MAKE) drc-cuts drc-cuts-case || status=1; \
	wait $$judge || status=1; \
	cat $(FLOW)/signoff_run.log; \
	$(MAKE) results || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW)
