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

.PHONY: all synth floorplan gplace resize place clock groute route eco final gds report picture \
        views ci check-floorplan early signoff own four-state round-trip apb-reset elaboration scan-shift clock-report pin-order \
        check-final clean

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

clock: place
	@$(STAGE) clock $(FLOW)/clock.odb \
	    $(FLOW)/place.stamp $(SETUP) $(SDC) flow/lib/clock.tcl flow/$(BLOCK)/clock.tcl -- \
	    openroad -no_init -exit flow/lib/clock.tcl

groute: clock
	@STAGE=groute $(STAGE) groute $(FLOW)/groute.odb \
	    $(FLOW)/clock.stamp $(SETUP) $(SDC) flow/lib/route.tcl -- \
	    openroad -no_init -exit flow/lib/route.tcl

route: groute
	@STAGE=route $(STAGE) route $(FLOW)/route.odb \
	    $(FLOW)/groute.stamp $(SETUP) $(SDC) flow/lib/route.tcl -- \
	    openroad -no_init -exit flow/lib/route.tcl

# Repair of setup, hold and slew on the extracted parasitics of the routed
# database by threshold-flavour swaps, in three passes that each start from
# a fresh session, applied to the routed database in a session of its own;
# then repeaters on routed wires over the slew limit, placed, routed in a
# scratch copy and spliced in, a session a step. A route that leaves
# violations at the changed nets, or a splice whose rule check finds
# markers there, exits with 3, and the new cells are placed and routed
# again, with the cells at those violations moved and keep-outs at the
# others, six times at most.
eco: route
	@$(STAGE) eco $(FLOW)/eco.odb \
	    $(FLOW)/route.stamp $(SETUP) $(SDC) flow/lib/eco.tcl flow/lib/eco_apply.tcl flow/lib/swaps.tcl flow/$(BLOCK)/eco.tcl \
	    flow/lib/eco_route.tcl -- \
	    sh -c "for pass in 0 1 2; do ECO_PASS=\$$pass openroad -no_init -exit flow/lib/eco.tcl || exit 1; done && \
	           openroad -no_init -exit flow/lib/eco_apply.tcl || exit 1; \
	           for attempt in 1 2 3 4 5 6; do \
	               ECO_ROUTE_ATTEMPT=\$$attempt ECO_ROUTE_STEP=place openroad -no_init -exit flow/lib/eco_route.tcl || exit 1; \
	               ECO_ROUTE_STEP=route openroad -no_init -exit flow/lib/eco_route.tcl; status=\$$?; \
	               test \$$status -eq 3 && continue; \
	               test \$$status -eq 0 || exit 1; \
	               ECO_ROUTE_STEP=splice openroad -no_init -exit flow/lib/eco_route.tcl; status=\$$?; \
	               test \$$status -eq 3 || exit \$$status; \
	           done; echo 'eco route: markers remain after six routes'; exit 1"

final: eco
	@STAGE=final $(STAGE) final $(FLOW)/final.odb \
	    $(FLOW)/eco.stamp $(SETUP) $(SDC) flow/lib/route.tcl -- \
	    openroad -no_init -exit flow/lib/route.tcl

# The GDS is streamed by the platform's KLayout technology with every LEF
# named from the DEF's folder. The kit ships no layout of its fakeram
# macros, so they stay empty cells, as the platform allows.
KIT := $(FLOW_HOME)/platforms/asap7
gds: final
	@$(STAGE) gds $(FLOW)/final.gds $(FLOW)/final.stamp flow/lib/gds.sh -- \
	    flow/lib/gds.sh $(FLOW)

# Hand-off views, one corner a session, so that the fast model gets only
# the fast delays, then read back in fresh sessions
views: gds
	@VIEW_CORNER=SS $(STAGE) views_SS $(FLOW)/views/$(BLOCK)_SS.lib \
	    $(FLOW)/final.stamp $(SETUP) $(SDC) flow/lib/views.tcl -- \
	    openroad -no_init -exit flow/lib/views.tcl
	@VIEW_CORNER=FF $(STAGE) views_FF $(FLOW)/views/$(BLOCK)_FF.lib \
	    $(FLOW)/views_SS.stamp $(SETUP) $(SDC) flow/lib/views.tcl -- \
	    openroad -no_init -exit flow/lib/views.tcl
	@VIEW_CORNER=SS VIEW_MODE=shift $(STAGE) views_shift $(FLOW)/views/$(BLOCK).shift.sdc \
	    $(FLOW)/views_SS.stamp $(SETUP) $(SDC) flow/lib/views.tcl -- \
	    openroad -no_init -exit flow/lib/views.tcl
	cp $(FLOW)/final.gds $(FLOW)/views/$(BLOCK).gds
	@for part in abstract netlist; do \
	    VIEW_CHECK=$$part openroad -no_init -exit flow/lib/views_check.tcl 2>&1 \
	        | tee $(FLOW)/logs/views_$$part.log | grep '^views:' || exit 1; \
	    ! grep -q '^\[ERROR\|^Error' $(FLOW)/logs/views_$$part.log || exit 1; \
	done

report: place
	@$(STAGE) report $(FLOW)/reports/place.txt \
	    $(FLOW)/place.stamp $(SETUP) $(SDC) flow/lib/report.tcl -- \
	    openroad -no_init -exit flow/lib/report.tcl
	@cat $(FLOW)/reports/place.txt

# The pictures need an X server, so they run under xvfb (Debian's xvfb).
picture: final
	STAGE=final PICTURE=runs/final.png xvfb-run -a -s "-screen 0 1920x1080x24" \
	    openroad -no_splash -gui -exit flow/lib/picture.tcl

# ============================================================================
# Checks
# ============================================================================

check-floorplan: place
	openroad -no_init -exit scripts/check_floorplan.tcl

early: place
	signoff run $(SIGNOFF) --early $(FLOW)/place.odb

# ============================================================================
# Sign-off and the project's own checks
# ============================================================================

# Every step runs, so that one failure does not hide the others.
signoff: gds
	@status=0; \
	signoff run $(SIGNOFF) -j 12 || status=1; \
	$(MAKE) --no-print-directory own || status=1; \
	exit $$status

own:
	@status=0; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory round-trip || status=1; \
	$(MAKE) --no-print-directory apb-reset || status=1; \
	$(MAKE) --no-print-directory elaboration || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	exit $$status

four-state:
	scripts/four_state_reset.sh

round-trip:
	scripts/round_trip.sh

apb-reset:
	scripts/apb_reset.sh

elaboration:
	scripts/elaboration.sh

scan-shift: final
	scripts/scan_shift.sh $(FLOW)/final.odb

# One corner a session, so that neither corner's delays leak into the other
clock-report: final
	@status=0; \
	for corner in SS FF; do \
	    CORNER=$$corner openroad -no_init -exit scripts/clock_report.tcl \
	        > $(FLOW)/reports/clock_$$corner.txt 2>&1 || status=1; \
	    sed -n '/^corner/,$$p' $(FLOW)/reports/clock_$$corner.txt; \
	done; \
	exit $$status

# The pin order document, generated from the routed database
pin-order: final
	ODB=$(FLOW)/final.odb openroad -no_init -exit scripts/pin_order.tcl

check-final: final
	CHECK_ODB=$(FLOW)/final.odb openroad -no_init -exit scripts/check_floorplan.tcl

# ============================================================================
# Continuous integration
# ============================================================================

# The function checks run beside the flow, and the floorplan check beside
# the early sign-off run, each sign-off run in a folder of its own. Every
# step runs, so that one failure does not hide the others.
ci:
	@mkdir -p build
	@status=0; \
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j 6 \
	    --out build/signoff_function > build/ci_function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory round-trip > build/ci_round_trip.log 2>&1 & round_trip=$$!; \
	( $(MAKE) --no-print-directory apb-reset; first=$$?; \
	  $(MAKE) --no-print-directory elaboration || exit 1; exit $$first ) \
	    > build/ci_rtl.log 2>&1 & rtl=$$!; \
	$(MAKE) --no-print-directory place || status=1; \
	wait $$function || status=1; \
	cat build/ci_function.log; \
	wait $$round_trip || status=1; \
	cat build/ci_round_trip.log; \
	wait $$rtl || status=1; \
	cat build/ci_rtl.log; \
	openroad -no_init -exit scripts/check_floorplan.tcl > build/ci_floorplan.log 2>&1 & floorplan=$$!; \
	signoff run $(SIGNOFF) --early $(FLOW)/place.odb --out build/signoff_early || status=1; \
	wait $$floorplan || status=1; \
	cat build/ci_floorplan.log; \
	exit $$status

clean:
	rm -rf $(FLOW)
