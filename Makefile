# Palletjack-DIR implementation

DESIGN ?= pgdir_slice
BUILD := build/$(DESIGN)
PYTHON ?= python3
OPENROAD := openroad -no_init -exit -threads 8
export DESIGN
export FLOW_THREADS := 8

RTL_FILES ?= $(shell $(PYTHON) scripts/design_files.py designs/$(DESIGN).json)
PARAMETERS ?=
BLOCK_SETUP := flow/$(DESIGN)/setup.tcl
SDC := flow/constraints/$(DESIGN).sdc
STAMP := scripts/stamp.sh

.PHONY: all synth floorplan place ci ci-slice check-floorplan early image ways clean-slice FORCE
FORCE:

all: place

# Synthesis
$(BUILD)/synth.sha256: FORCE
	@mkdir -p $(BUILD)
	@$(STAMP) $@ $(RTL_FILES) flow/lib/synth.tcl $(BLOCK_SETUP) "PARAMETERS=$(PARAMETERS)"

$(BUILD)/1_synth.v: $(BUILD)/synth.sha256
	@echo "make: synthesis of $(DESIGN)"
	SYNTH_OUT=$@ RTL_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="$(PARAMETERS)" yosys -c flow/lib/synth.tcl \
	  > $(BUILD)/1_synth.log 2>&1 || (tail -20 $(BUILD)/1_synth.log; exit 1)

synth: $(BUILD)/1_synth.v

# Slice cell counts for each accepted way count, into build/pgdir_slice/ways<N>/
ways:
	for count in 6 7 8; do \
	  mkdir -p build/pgdir_slice/ways$$count; \
	  DESIGN=pgdir_slice SYNTH_OUT=build/pgdir_slice/ways$$count/1_synth.v SYNTH_PARAMETERS=WAYS=$$count \
	    RTL_FILES="$$($(PYTHON) scripts/design_files.py designs/pgdir_slice.json)" \
	    yosys -c flow/lib/synth.tcl > build/pgdir_slice/ways$$count/1_synth.log 2>&1 || exit 1; \
	  grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" build/pgdir_slice/ways$$count/reports/synth_stat.txt \
	    | sed "s/^/ways $$count: /"; \
	done

# Floorplan, power grid and scan flops
$(BUILD)/floorplan.sha256: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $(BUILD)/1_synth.v flow/lib/common.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl \
	  $(BLOCK_SETUP) flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl $(SDC)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sha256
	@echo "make: floorplan of $(DESIGN)"
	$(OPENROAD) flow/lib/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 || (tail -20 $(BUILD)/2_floorplan.log; exit 1)

floorplan: $(BUILD)/2_floorplan.odb

# Placement, scan chains and spares
$(BUILD)/place.sha256: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/2_floorplan.odb flow/lib/common.tcl flow/lib/place.tcl flow/lib/scan.tcl \
	  flow/lib/spares.tcl $(BLOCK_SETUP) flow/$(DESIGN)/place.tcl $(SDC)

$(BUILD)/3_place.odb: $(BUILD)/place.sha256
	@echo "make: placement of $(DESIGN)"
	$(OPENROAD) flow/lib/place.tcl > $(BUILD)/3_place.log 2>&1 || (tail -20 $(BUILD)/3_place.log; exit 1)

place: $(BUILD)/3_place.odb

# Checks of the placed slice, run in CI
check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb --out build/flow/early

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so the registers
# behind the gates look unconstrained in shift. The design check therefore reads the func view,
# and the early sign-off run judges both modes.
ci-slice: $(BUILD)/3_place.odb
	SIGNOFF_MODE=func $(OPENROAD) flow/lib/check_design.tcl
	$(OPENROAD) scripts/check_floorplan.tcl
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb --out build/flow/early

ci:
	signoff run signoff/pgdir_slice.toml --only lock,design,bench
	signoff run signoff/pgdir_top.toml --only lock,design,bench
	$(MAKE) ci-slice DESIGN=pgdir_slice

# Layout picture of the placed slice
image: $(BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -gui scripts/layout_image.tcl

clean-slice:
	rm -rf $(BUILD)
