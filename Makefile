# ============================================================================
# Makefile : Firefinch-TSC build, flow and checks
# ============================================================================

SHELL     := /bin/bash
FLOW      := build/flow
OPENROAD  := openroad -no_init -no_splash -threads 4 -exit
YOSYS     := yosys -q
RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC       := $(wildcard constraints/*.sdc)
LIBRARY   := flow/config.tcl flow/lib.tcl

.PHONY: all synth lanes floorplan scan place cts route detail finish picture check check-cases early layout model bench scan-shift scan-shift-case reset-x reset-x-case ci clean FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes.  Each stamp holds
# the inputs' sha256 and is rewritten only when that differs, so that make
# sees a new date on the stamp only then.
inputs_synth     := flow/synth.tcl flow/config.tcl design.json $(RTL)
inputs_floorplan := flow/floorplan.tcl $(LIBRARY) $(FLOW)/synth.v
inputs_pads      := flow/pads.tcl $(LIBRARY) $(FLOW)/floorplan.odb
inputs_macros    := flow/macros.tcl $(LIBRARY) $(FLOW)/pads.odb
inputs_pdn       := flow/pdn.tcl $(LIBRARY) $(FLOW)/macros.odb
inputs_scan      := flow/scan.tcl $(LIBRARY) $(FLOW)/pdn.odb
inputs_place     := flow/place.tcl $(LIBRARY) $(FLOW)/scan.odb $(SDC)
inputs_cts       := flow/cts.tcl $(LIBRARY) $(FLOW)/place.odb $(SDC)
inputs_route     := flow/route.tcl $(LIBRARY) $(FLOW)/cts.odb $(SDC)
inputs_detail    := flow/detail.tcl $(LIBRARY) $(FLOW)/route.odb $(SDC)
inputs_finish    := flow/finish.tcl flow/stream.py $(LIBRARY) $(FLOW)/detail.odb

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
$(FLOW)/route.stamp:     $(FLOW)/cts.odb
$(FLOW)/detail.stamp:    $(FLOW)/route.odb
$(FLOW)/finish.stamp:    $(FLOW)/detail.odb

synth:     $(FLOW)/synth.v
floorplan: $(FLOW)/pdn.odb
scan:      $(FLOW)/scan.odb
place:     $(FLOW)/place.odb
cts:       $(FLOW)/cts.odb
route:     $(FLOW)/route.odb
detail:    $(FLOW)/detail.odb
finish:    $(FLOW)/finish.odb

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
PICTURE_STAGE ?= place

$(FLOW)/layout.png: $(FLOW)/$(PICTURE_STAGE).odb flow/picture.tcl flow/picture.py $(LIBRARY)
	PICTURE_STAGE=$(PICTURE_STAGE) $(OPENROAD) -log $(FLOW)/picture.log flow/picture.tcl

picture: $(FLOW)/layout.png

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

# The check must fail on a database broken in four known ways.
check-cases: $(FLOW)/place.odb
	$(OPENROAD) -log $(FLOW)/bad_floorplan.log tests/cases/bad_floorplan.tcl
	! python3 flow/check_floorplan.py $(FLOW)/bad_floorplan.odb > $(FLOW)/bad_floorplan.txt
	grep -q "^FAIL macros/orientation/.*lane.0.*quadrature" $(FLOW)/bad_floorplan.txt
	grep -q "^FAIL pins/south" $(FLOW)/bad_floorplan.txt
	grep -q "^FAIL keepout/u_core.u_noise" $(FLOW)/bad_floorplan.txt
	grep -q "^FAIL scan/chain2" $(FLOW)/bad_floorplan.txt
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

reset-x:
	python3 tests/reset_x.py --work build/reset_x

reset-x-case:
	@mkdir -p build
	! python3 tests/reset_x.py --drop-reset tsc_drvctl.drv_freq --work build/reset_x_case > build/reset_x_case.txt
	grep -q "^UNKNOWN.*drv_freq" build/reset_x_case.txt
	@echo "reset_x.py fails on drv_freq without its reset as expected"

ci: check check-cases early layout reset-x reset-x-case
	signoff run signoff/firefinch.toml --only lock,design,bench,mutants

clean:
	rm -rf $(FLOW)
