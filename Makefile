# ============================================================================
# Makefile
# Blackbuck-MD flow, sign-off and continuous integration
# ============================================================================

BLOCK   := blackbuck_md
FLOW    := build/flow
STAGE   := flow/lib/stage.sh
SIGNOFF := signoff/$(BLOCK).toml
SDC     := constraints/$(BLOCK).func.sdc constraints/$(BLOCK).shift.sdc
SETUP   := flow/$(BLOCK)/setup.tcl flow/lib/init.tcl

export BLOCK
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow

RTL := $(shell tclsh flow/lib/rtl_files.tcl design.json)

.PHONY: all synth floorplan gplace resize place report picture ci check-floorplan early clean

all: report

# ============================================================================
# Flow stages
# ============================================================================

synth:
	@RTL="$(RTL)" $(STAGE) synth $(FLOW)/synth.v \
	    design.json $(RTL) flow/lib/synth.tcl $(SETUP) -- \
	    yosys -c flow/lib/synth.tcl

floorplan: synth
	@$(STAGE) floorplan $(FLOW)/floorplan.odb \
	    $(FLOW)/synth.stamp $(SETUP) $(SDC) flow/lib/floorplan.tcl flow/lib/scan.tcl \
	    flow/lib/pdn.tcl flow/$(BLOCK)/floorplan.tcl -- \
	    openroad -no_init -exit flow/lib/floorplan.tcl

gplace: floorplan
	@STAGE=gplace $(STAGE) gplace $(FLOW)/gplace.odb \
	    $(FLOW)/floorplan.stamp $(SETUP) $(SDC) flow/lib/place.tcl flow/lib/scan.tcl -- \
	    openroad -no_init -exit flow/lib/place.tcl

resize: gplace
	@STAGE=resize $(STAGE) resize $(FLOW)/resize.odb \
	    $(FLOW)/gplace.stamp $(SETUP) $(SDC) flow/lib/place.tcl -- \
	    openroad -no_init -exit flow/lib/place.tcl

place: resize
	@STAGE=place $(STAGE) place $(FLOW)/place.odb \
	    $(FLOW)/resize.stamp $(SETUP) $(SDC) flow/lib/place.tcl -- \
	    openroad -no_init -exit flow/lib/place.tcl

report: place
	@$(STAGE) report $(FLOW)/reports/place.txt \
	    $(FLOW)/place.stamp $(SETUP) $(SDC) flow/lib/report.tcl -- \
	    openroad -no_init -exit flow/lib/report.tcl
	@cat $(FLOW)/reports/place.txt

# The picture needs an X server, so it runs under xvfb (Debian's xvfb).
picture: place
	STAGE=place PICTURE=runs/place.png xvfb-run -a -s "-screen 0 1920x1080x24" \
	    openroad -no_splash -gui -exit flow/lib/picture.tcl

# ============================================================================
# Checks
# ============================================================================

check-floorplan: place
	openroad -no_init -exit scripts/check_floorplan.tcl

early: place
	signoff run $(SIGNOFF) --early $(FLOW)/place.odb

# Every step runs, so that one failure does not hide the others.
ci:
	@status=0; \
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants || status=1; \
	$(MAKE) --no-print-directory place || status=1; \
	signoff run $(SIGNOFF) --early $(FLOW)/place.odb || status=1; \
	openroad -no_init -exit scripts/check_floorplan.tcl || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW)
