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

.PHONY: signoff ci-top top-synth top-base-synth top-ring-eco top-place top-groute top-clock top-grt top-route top-repair top-final top-gds top-views top-early top-image top-final-image readme-image model all synth floorplan place clock route final gds views views-placed ci ci-slice check-floorplan early image ways clean-slice FORCE
FORCE:

all: gds views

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

# Clock tree, gate balancing and repair at both corners
$(BUILD)/clock.sha256: $(BUILD)/3_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/3_place.odb flow/lib/common.tcl flow/lib/clock.tcl flow/lib/balance.tcl \
	  $(BLOCK_SETUP) flow/$(DESIGN)/clock.tcl $(SDC)

$(BUILD)/4_cts.odb: $(BUILD)/clock.sha256
	@echo "make: clock tree of $(DESIGN)"
	$(OPENROAD) flow/lib/clock.tcl > $(BUILD)/4_cts.log 2>&1 || (tail -20 $(BUILD)/4_cts.log; exit 1)

clock: $(BUILD)/4_cts.odb

# Global route, repair, detailed route and fill
$(BUILD)/route.sha256: $(BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/4_cts.odb flow/lib/common.tcl flow/lib/route.tcl $(BLOCK_SETUP) $(SDC)

$(BUILD)/5_route.odb: $(BUILD)/route.sha256
	@echo "make: routing of $(DESIGN)"
	$(OPENROAD) flow/lib/route.tcl > $(BUILD)/5_route.log 2>&1 || (tail -20 $(BUILD)/5_route.log; exit 1)

route: $(BUILD)/5_route.odb

# Final database, DEF, netlist and extracted parasitics
$(BUILD)/final.sha256: $(BUILD)/5_route.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_route.odb flow/lib/common.tcl flow/lib/final.tcl $(BLOCK_SETUP) $(SDC)

$(BUILD)/6_final.odb: $(BUILD)/final.sha256
	@echo "make: final database of $(DESIGN)"
	$(OPENROAD) flow/lib/final.tcl > $(BUILD)/6_final.log 2>&1 || (tail -20 $(BUILD)/6_final.log; exit 1)

final: $(BUILD)/6_final.odb

# GDS streamed from the final DEF with the platform's layer map, cells kept as instances.
# KLayout finds the LEF files relative to the DEF's folder, so the technology file is
# written there. The streamed file is written again with zero time stamps, because the
# streamer writes the build's date into every library and structure record and a rebuild of
# the same layout would otherwise hash differently.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VT_TAGS := L R SL
GDS_MACROS := fakeram_256x64 fakeram_256x128
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(GDS_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/gds.sha256: $(BUILD)/6_final.odb FORCE
	@$(STAMP) $@ $(BUILD)/6_final.odb scripts/gds_fixed_time.py

$(BUILD)/6_final.gds: $(BUILD)/gds.sha256
	@echo "make: GDS of $(DESIGN)"
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(BUILD)/6_final.tmp.gds \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/6_gds.log 2>&1 || (tail -20 $(BUILD)/6_gds.log; exit 1)
	klayout -zz -rd gds=$(BUILD)/6_final.tmp.gds -r scripts/gds_fixed_time.py >> $(BUILD)/6_gds.log 2>&1 \
	  || (tail -20 $(BUILD)/6_gds.log; exit 1)
	mv $(BUILD)/6_final.tmp.gds $@

gds: $(BUILD)/6_final.gds

# Hand-off views: abstract, timing model per corner in a session of its own, netlist,
# parasitics per corner and constraints. The kit's extraction rules hold one corner, so
# every corner's SPEF is the same extraction.
VIEW_CORNERS := slow typical fast

$(BUILD)/views.sha256: $(BUILD)/6_final.odb FORCE
	@$(STAMP) $@ $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/lib/common.tcl flow/lib/views.tcl $(BLOCK_SETUP) $(SDC)

$(BUILD)/views/$(DESIGN)_slow.lib: $(BUILD)/views.sha256
	@mkdir -p $(BUILD)/views
	cp $(SDC) $(BUILD)/views/$(DESIGN).sdc
	@for corner in $(VIEW_CORNERS); do \
	  echo "make: $$corner views of $(DESIGN)"; \
	  VIEW_STAGE=6_final VIEW_CORNER=$$corner $(OPENROAD) flow/lib/views.tcl \
	    > $(BUILD)/views_$$corner.log 2>&1 || { tail -20 $(BUILD)/views_$$corner.log; exit 1; }; \
	  cp $(BUILD)/6_final.spef $(BUILD)/views/$(DESIGN)_$$corner.spef; \
	done

views: $(BUILD)/views/$(DESIGN)_slow.lib

# Early views from the placed database, with no extracted parasitics
views-placed: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/views
	@for corner in $(VIEW_CORNERS); do \
	  echo "make: $$corner views of the placed $(DESIGN)"; \
	  VIEW_STAGE=3_place VIEW_CORNER=$$corner $(OPENROAD) flow/lib/views.tcl \
	    > $(BUILD)/views_$$corner.log 2>&1 || { tail -20 $(BUILD)/views_$$corner.log; exit 1; }; \
	done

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

# Top level: its own stage scripts around the slice's views
TOP := build/pgdir_top
TOP_RTL = $(shell $(PYTHON) scripts/design_files.py designs/pgdir_top.json)
SLICE_VIEWS ?= build/pgdir_slice/views
TOP_OPENROAD := DESIGN=pgdir_top SLICE_VIEWS=$(SLICE_VIEWS) openroad -no_init -exit -threads 8

# The routed top's base netlist comes from rtl/ with the ring stop's reset mend taken back out,
# since that mend is made as an ECO on the routed top (flow/pgdir_top/ring_eco.tcl). The netlist
# of rtl/ as it stands, which the sign-off compares with the layout, is synthesized beside it.
TOP_BASE_RTL := $(TOP)/base/rtl

$(TOP)/base_rtl.sha256: FORCE
	@mkdir -p $(TOP)
	@$(STAMP) $@ eco/ring_reset.patch $(sort $(wildcard rtl/*.v))

$(TOP_BASE_RTL)/pgdir_top.v: $(TOP)/base_rtl.sha256
	@echo "make: base RTL of the routed top in $(TOP_BASE_RTL)"
	rm -rf $(TOP)/base
	mkdir -p $(TOP)/base
	cp -r rtl $(TOP_BASE_RTL)
	patch -s -R -d $(TOP)/base -p1 < eco/ring_reset.patch || { rm -rf $(TOP)/base; exit 1; }

$(TOP)/synth.sha256: $(TOP_BASE_RTL)/pgdir_top.v FORCE
	@$(STAMP) $@ $$(ls $(TOP_BASE_RTL)/*.v) flow/pgdir_top/synth.tcl flow/pgdir_top/setup.tcl

$(TOP)/1_synth.v: $(TOP)/synth.sha256
	@echo "make: synthesis of the base of pgdir_top"
	DESIGN=pgdir_top TOP_RTL_DIR=$(TOP_BASE_RTL) TOP_SYNTH_OUT=$@ yosys -c flow/pgdir_top/synth.tcl \
	  > $(TOP)/1_synth.log 2>&1 || (tail -20 $(TOP)/1_synth.log; exit 1)

TOP_SYNTH := $(TOP)/ring_eco/1_synth.v

$(TOP)/ring_eco/synth.sha256: FORCE
	@mkdir -p $(TOP)/ring_eco
	@$(STAMP) $@ $(TOP_RTL) flow/pgdir_top/synth.tcl flow/pgdir_top/setup.tcl

$(TOP_SYNTH): $(TOP)/ring_eco/synth.sha256
	@echo "make: synthesis of pgdir_top"
	DESIGN=pgdir_top TOP_RTL_DIR=rtl TOP_SYNTH_OUT=$@ yosys -c flow/pgdir_top/synth.tcl \
	  > $(TOP)/ring_eco/1_synth.log 2>&1 || (tail -20 $(TOP)/ring_eco/1_synth.log; exit 1)

TOP_BASE := flow/lib/common.tcl flow/pgdir_top/setup.tcl flow/pgdir_top/layout.tcl flow/pgdir_top/common.tcl flow/constraints/pgdir_top.sdc
SLICE_TIMING = $(SLICE_VIEWS)/pgdir_slice_slow.lib $(SLICE_VIEWS)/pgdir_slice_fast.lib

$(TOP)/place.sha256: $(TOP)/1_synth.v FORCE
	@$(STAMP) $@ $(TOP)/1_synth.v $(TOP_BASE) flow/lib/scan.tcl flow/pgdir_top/floorplan.tcl flow/pgdir_top/pdn.tcl \
	  flow/pgdir_top/place.tcl $(SLICE_VIEWS)/pgdir_slice.lef $(SLICE_TIMING)

$(TOP)/3_place.odb: $(TOP)/place.sha256
	@echo "make: floorplan and placement of pgdir_top"
	$(TOP_OPENROAD) flow/pgdir_top/floorplan.tcl > $(TOP)/2_floorplan.log 2>&1 || (tail -20 $(TOP)/2_floorplan.log; exit 1)
	$(TOP_OPENROAD) flow/pgdir_top/place.tcl > $(TOP)/3_place.log 2>&1 || (tail -20 $(TOP)/3_place.log; exit 1)

$(TOP)/4_groute.odb: $(TOP)/3_place.odb
	@echo "make: global route of pgdir_top"
	$(TOP_OPENROAD) flow/pgdir_top/global_route.tcl > $(TOP)/4_groute.log 2>&1 || (tail -20 $(TOP)/4_groute.log; exit 1)

# Clock tree: register trees, the trunk to the slices, and the balance between them. The clock
# and global route stages run at seven threads, as the runs top_clock_6 and top_grt_5 did, so
# that a rebuild repeats them.
$(TOP)/clock.sha256: $(TOP)/3_place.odb FORCE
	@$(STAMP) $@ $(TOP)/3_place.odb $(TOP_BASE) flow/pgdir_top/clock.tcl flow/pgdir_top/shift_hold.tcl $(SLICE_TIMING) \
	  $(SLICE_VIEWS)/pgdir_slice_slow.latency

$(TOP)/4_cts.odb: $(TOP)/clock.sha256
	@echo "make: clock tree of pgdir_top"
	FLOW_THREADS=7 $(TOP_OPENROAD) flow/pgdir_top/clock.tcl > $(TOP)/4_cts.log 2>&1 || (tail -20 $(TOP)/4_cts.log; exit 1)
	FLOW_THREADS=7 $(TOP_OPENROAD) flow/pgdir_top/shift_hold.tcl > $(TOP)/4_shift.log 2>&1 || (tail -20 $(TOP)/4_shift.log; exit 1)

# Global route and repair, then detailed route and fill
$(TOP)/grt.sha256: $(TOP)/4_cts.odb FORCE
	@$(STAMP) $@ $(TOP)/4_cts.odb $(TOP_BASE) flow/pgdir_top/route.tcl flow/pgdir_top/hold_trim.tcl flow/pgdir_top/slice_hold.tcl $(SLICE_TIMING)

$(TOP)/5_1_grt.odb: $(TOP)/grt.sha256
	@echo "make: global route of pgdir_top"
	FLOW_THREADS=7 $(TOP_OPENROAD) flow/pgdir_top/route.tcl > $(TOP)/5_1_grt.log 2>&1 || (tail -20 $(TOP)/5_1_grt.log; exit 1)

$(TOP)/route.sha256: $(TOP)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(TOP)/5_1_grt.odb $(TOP_BASE) flow/pgdir_top/detail_route.tcl

$(TOP)/5_route.odb: $(TOP)/route.sha256
	@echo "make: detailed route of pgdir_top"
	FLOW_THREADS=12 $(TOP_OPENROAD) flow/pgdir_top/detail_route.tcl > $(TOP)/5_route.log 2>&1 || (tail -20 $(TOP)/5_route.log; exit 1)

# ECO on the routed database: the grid stacks that the router left signal wires against are
# removed, the listed wire edits move line ends that the router left too close, repeaters cut the
# long nets that the extracted route reads over the slew limit (only those nets, and any whose pin
# the router then finds without access, are routed again), then cells on setup-violating paths are
# swapped for faster twins of one layout, timed on the routed top's extracted wires
$(TOP)/repair.sha256: $(TOP)/5_route.odb FORCE
	@$(STAMP) $@ $(TOP)/5_route.odb $(TOP)/reports/5_2_route_drc.rpt $(TOP_BASE) flow/pgdir_top/stack_eco.tcl \
	  flow/pgdir_top/wire_eco.py flow/pgdir_top/wire_edits.txt flow/pgdir_top/slew_eco.tcl \
	  flow/pgdir_top/extract.tcl flow/pgdir_top/repair_route.tcl flow/pgdir_top/apply_swaps.tcl $(SLICE_TIMING)

$(TOP)/5_3_repair.odb: $(TOP)/repair.sha256
	@echo "make: stack, wire and threshold-voltage ECO on the routed pgdir_top"
	$(TOP_OPENROAD) flow/pgdir_top/stack_eco.tcl > $(TOP)/5_2_stacks.log 2>&1 || (tail -20 $(TOP)/5_2_stacks.log; exit 1)
	openroad -python -no_init -exit flow/pgdir_top/wire_eco.py flow/pgdir_top/wire_edits.txt $(TOP)/5_2_stacks.odb \
	  $(TOP)/5_2_wires.odb $(TOP)/reports/5_2_wires.txt > $(TOP)/5_2_wires.log 2>&1 || (tail -20 $(TOP)/5_2_wires.log; exit 1)
	EXTRACT_STAGE=5_2_wires EXTRACT_SPEF=5_2_wires.spef $(TOP_OPENROAD) flow/pgdir_top/extract.tcl \
	  > $(TOP)/5_2_extract.log 2>&1 || (tail -20 $(TOP)/5_2_extract.log; exit 1)
	FLOW_THREADS=8 $(TOP_OPENROAD) flow/pgdir_top/slew_eco.tcl > $(TOP)/5_2_slew.log 2>&1 || (tail -20 $(TOP)/5_2_slew.log; exit 1)
	EXTRACT_STAGE=5_2_slew EXTRACT_SPEF=5_route.spef $(TOP_OPENROAD) flow/pgdir_top/extract.tcl \
	  > $(TOP)/5_3_extract.log 2>&1 || (tail -20 $(TOP)/5_3_extract.log; exit 1)
	$(TOP_OPENROAD) flow/pgdir_top/repair_route.tcl > $(TOP)/5_3_repair.log 2>&1 || (tail -20 $(TOP)/5_3_repair.log; exit 1)
	$(TOP_OPENROAD) flow/pgdir_top/apply_swaps.tcl > $(TOP)/5_3_apply.log 2>&1 || (tail -20 $(TOP)/5_3_apply.log; exit 1)

# The ring stop's reset mend on the routed top: one gate before each handshake's phase register,
# placed and routed on top of the rest
$(TOP)/ring_eco.sha256: $(TOP)/5_3_repair.odb FORCE
	@$(STAMP) $@ $(TOP)/5_3_repair.odb $(TOP_BASE) flow/pgdir_top/ring_eco.tcl $(SLICE_TIMING)

$(TOP)/5_4_ring_eco.odb: $(TOP)/ring_eco.sha256
	@echo "make: ring stop reset ECO on the routed pgdir_top"
	FLOW_THREADS=8 $(TOP_OPENROAD) flow/pgdir_top/ring_eco.tcl > $(TOP)/5_4_ring_eco.log 2>&1 \
	  || (tail -20 $(TOP)/5_4_ring_eco.log; exit 1)

# Final database, DEF, netlist and extracted parasitics
$(TOP)/final.sha256: $(TOP)/5_4_ring_eco.odb FORCE
	@$(STAMP) $@ $(TOP)/5_4_ring_eco.odb $(TOP_BASE) flow/pgdir_top/final.tcl $(SLICE_TIMING)

$(TOP)/6_final.odb: $(TOP)/final.sha256
	@echo "make: final database of pgdir_top"
	$(TOP_OPENROAD) flow/pgdir_top/final.tcl > $(TOP)/6_final.log 2>&1 || (tail -20 $(TOP)/6_final.log; exit 1)

# GDS of the top, streamed with the slice as an empty cell and written again with zero time
# stamps as the slice's is, then merged with the slice's GDS; the register files have no layout
TOP_GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(abspath $(SLICE_VIEWS))/pgdir_slice.lef

$(TOP)/gds.sha256: $(TOP)/6_final.odb FORCE
	@$(STAMP) $@ $(TOP)/6_final.odb build/pgdir_slice/6_final.gds $(SLICE_VIEWS)/pgdir_slice.lef scripts/merge_gds.py \
	  scripts/gds_fixed_time.py

$(TOP)/6_final.gds: $(TOP)/gds.sha256
	@echo "make: GDS of pgdir_top"
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP)/klayout.lyt --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP)
	GDS_ALLOW_EMPTY='fake.*|pgdir_slice' klayout -zz -rd design_name=pgdir_top -rd in_def=$(TOP)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$(TOP)/6_top_only.gds -rd tech_file=$(TOP)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/6_gds.log 2>&1 || (tail -20 $(TOP)/6_gds.log; exit 1)
	klayout -zz -rd gds=$(TOP)/6_top_only.gds -r scripts/gds_fixed_time.py >> $(TOP)/6_gds.log 2>&1 \
	  || (tail -20 $(TOP)/6_gds.log; exit 1)
	klayout -zz -rd top_gds=$(TOP)/6_top_only.gds -rd block_gds=build/pgdir_slice/6_final.gds \
	  -rd block_cell=pgdir_slice -rd out_gds=$(TOP)/6_final.tmp.gds -r scripts/merge_gds.py >> $(TOP)/6_gds.log 2>&1 \
	  || (tail -20 $(TOP)/6_gds.log; exit 1)
	mv $(TOP)/6_final.tmp.gds $@

# Hand-off views of the top, one corner a session
$(TOP)/views.sha256: $(TOP)/6_final.odb FORCE
	@$(STAMP) $@ $(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP_BASE) flow/pgdir_top/views.tcl \
	  $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/pgdir_slice_$(corner).lib)

$(TOP)/views/pgdir_top_slow.lib: $(TOP)/views.sha256
	@mkdir -p $(TOP)/views
	cp flow/constraints/pgdir_top.sdc $(TOP)/views/pgdir_top.sdc
	cp $(TOP)/6_final.spef $(TOP)/views/pgdir_top.spef
	@for corner in $(VIEW_CORNERS); do \
	  echo "make: $$corner views of pgdir_top"; \
	  VIEW_CORNER=$$corner $(TOP_OPENROAD) flow/pgdir_top/views.tcl \
	    > $(TOP)/views_$$corner.log 2>&1 || { tail -20 $(TOP)/views_$$corner.log; exit 1; }; \
	done

top-views: $(TOP)/views/pgdir_top_slow.lib
top-clock: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top-repair: $(TOP)/5_3_repair.odb
top-ring-eco: $(TOP)/5_4_ring_eco.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds

top-synth: $(TOP_SYNTH)
top-base-synth: $(TOP)/1_synth.v
top-place: $(TOP)/3_place.odb
top-groute: $(TOP)/4_groute.odb

top-early: $(TOP)/3_place.odb
	signoff run signoff/pgdir_top.toml --early $(TOP)/3_place.odb -D slice_views=$(SLICE_VIEWS) --out build/flow/early_top_placed

top-image: $(TOP)/3_place.odb
	QT_QPA_PLATFORM=offscreen DESIGN=pgdir_top SLICE_VIEWS=$(SLICE_VIEWS) openroad -no_init -no_splash -exit -gui flow/pgdir_top/image.tcl

# Pictures of the final top, read from the database already built: the whole die, and the
# window at the west end where the ring stop's reset ECO stands
top-final-image:
	QT_QPA_PLATFORM=offscreen DESIGN=pgdir_top IMAGE_STAGE=6_final openroad -no_init -no_splash -exit -gui scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen DESIGN=pgdir_top IMAGE_STAGE=6_final IMAGE_AREA="0 118 32 146" IMAGE_NAME=6_final_ring_eco \
	  IMAGE_HIGHLIGHT="ring_eco_*" \
	  openroad -no_init -no_splash -exit -gui scripts/layout_image.tcl

# Small picture of the routed top for the README (ImageMagick)
readme-image:
	convert runs/pgdir_top_6_final.png -resize 420x doc/pgdir_top_small.png

# Early sign-off of the top on its synthesized netlist. CI builds no slice layout, so the slices
# are read from their committed hand-off views. Without views the run leaves the paths through
# the slices unjudged and only notes an exception that matches no path.
ci-top: $(TOP_SYNTH)
	signoff run signoff/pgdir_top.toml --early $(TOP_SYNTH) -D slice_views=handoff/base/pgdir_slice --out build/flow/early_top

# Late change of the victim rule: the frozen RTL copied to build/eco/rtl and patched there
ECO := build/eco
.PHONY: eco-rtl eco-synth eco eco-views top-eco

$(ECO)/rtl.sha256: FORCE
	@mkdir -p $(ECO)
	@$(STAMP) $@ eco/victim_rule.patch $(sort $(wildcard rtl/*.v))

$(ECO)/rtl/pgdir_slice_sharer.v: $(ECO)/rtl.sha256
	@echo "make: changed RTL in $(ECO)/rtl"
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)
	cp -r rtl $(ECO)/rtl
	patch -s -d $(ECO) -p1 < eco/victim_rule.patch || { rm -rf $(ECO)/rtl; exit 1; }

eco-rtl: $(ECO)/rtl/pgdir_slice_sharer.v

# Synthesis of the changed slice, the netlist that the ECO's equivalence check reads. The stamp
# lists the patched files when it runs, since they do not exist yet when make reads this file.
ECO_RTL_FILES = $$($(PYTHON) scripts/design_files.py designs/pgdir_slice_eco.json)

$(ECO)/synth.sha256: $(ECO)/rtl/pgdir_slice_sharer.v FORCE
	@$(STAMP) $@ $(ECO_RTL_FILES) flow/lib/synth.tcl $(BLOCK_SETUP)

$(ECO)/1_synth.v: $(ECO)/synth.sha256
	@echo "make: synthesis of the changed pgdir_slice"
	DESIGN=pgdir_slice SYNTH_OUT=$@ RTL_FILES="$$($(PYTHON) scripts/design_files.py designs/pgdir_slice_eco.json)" \
	  yosys -c flow/lib/synth.tcl > $(ECO)/1_synth.log 2>&1 || (tail -20 $(ECO)/1_synth.log; exit 1)

eco-synth: $(ECO)/1_synth.v

# The change made from the spares on the routed base, then its GDS
$(ECO)/eco.sha256: $(ECO)/1_synth.v $(BUILD)/6_final.odb FORCE
	@$(STAMP) $@ $(ECO)/1_synth.v $(BUILD)/6_final.odb flow/pgdir_slice/eco.tcl flow/lib/common.tcl $(BLOCK_SETUP) $(SDC)

$(ECO)/6_final.odb: $(ECO)/eco.sha256
	@echo "make: ECO of pgdir_slice"
	ECO_OUT=$(ECO) $(OPENROAD) flow/pgdir_slice/eco.tcl > $(ECO)/6_final.log 2>&1 || (tail -20 $(ECO)/6_final.log; exit 1)

$(ECO)/gds.sha256: $(ECO)/6_final.odb FORCE
	@$(STAMP) $@ $(ECO)/6_final.odb scripts/gds_fixed_time.py

$(ECO)/6_final.gds: $(ECO)/gds.sha256
	@echo "make: GDS of the changed pgdir_slice"
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(ECO)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=pgdir_slice -rd in_def=$(ECO)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(ECO)/6_final.tmp.gds \
	  -rd tech_file=$(ECO)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO)/6_gds.log 2>&1 || (tail -20 $(ECO)/6_gds.log; exit 1)
	klayout -zz -rd gds=$(ECO)/6_final.tmp.gds -r scripts/gds_fixed_time.py >> $(ECO)/6_gds.log 2>&1 \
	  || (tail -20 $(ECO)/6_gds.log; exit 1)
	mv $(ECO)/6_final.tmp.gds $@

eco: $(ECO)/6_final.gds

# Views of the changed slice, one corner a session: the block's view script, run in a folder
# where build/pgdir_slice stands for the ECO's folder
ECO_VIEWS := $(ECO)/views
$(ECO)/views.sha256: $(ECO)/6_final.odb FORCE
	@$(STAMP) $@ $(ECO)/6_final.odb $(ECO)/6_final.spef flow/lib/views.tcl flow/lib/common.tcl \
	  flow/pgdir_slice/setup.tcl flow/constraints/pgdir_slice.sdc

$(ECO_VIEWS)/pgdir_slice_slow.lib: $(ECO)/views.sha256
	rm -rf $(ECO)/viewrun $(ECO_VIEWS)
	mkdir -p $(ECO)/viewrun/build $(ECO_VIEWS)
	ln -s $(CURDIR)/flow $(ECO)/viewrun/flow
	ln -s $(CURDIR)/$(ECO) $(ECO)/viewrun/build/pgdir_slice
	cp flow/constraints/pgdir_slice.sdc $(ECO_VIEWS)/pgdir_slice.sdc
	@for corner in $(VIEW_CORNERS); do \
	  echo "make: $$corner views of the changed pgdir_slice"; \
	  (cd $(ECO)/viewrun && DESIGN=pgdir_slice VIEW_STAGE=6_final VIEW_CORNER=$$corner $(OPENROAD) flow/lib/views.tcl) \
	    > $(ECO)/views_$$corner.log 2>&1 || { tail -20 $(ECO)/views_$$corner.log; exit 1; }; \
	  cp $(ECO)/6_final.spef $(ECO_VIEWS)/pgdir_slice_$$corner.spef; \
	done

eco-views: $(ECO_VIEWS)/pgdir_slice_slow.lib

# The top with the changed slice: the top's own layout as it is, its GDS merged with the
# changed slice's GDS
TOP_ECO := build/pgdir_top_eco
$(TOP_ECO)/gds.sha256: $(TOP)/6_final.gds $(ECO)/6_final.gds FORCE
	@mkdir -p $(TOP_ECO)
	@$(STAMP) $@ $(TOP)/6_top_only.gds $(ECO)/6_final.gds scripts/merge_gds.py

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/gds.sha256
	@echo "make: GDS of pgdir_top with the changed slice"
	@mkdir -p $(TOP_ECO)
	klayout -zz -rd top_gds=$(TOP)/6_top_only.gds -rd block_gds=$(ECO)/6_final.gds \
	  -rd block_cell=pgdir_slice -rd out_gds=$(TOP_ECO)/6_final.tmp.gds -r scripts/merge_gds.py > $(TOP_ECO)/6_gds.log 2>&1 \
	  || (tail -20 $(TOP_ECO)/6_gds.log; exit 1)
	mv $(TOP_ECO)/6_final.tmp.gds $@

# The changed top's timing views: the top's layout with the changed slice's views
ECO_SLICE_VIEWS = $(ECO_VIEWS)/pgdir_slice.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/pgdir_slice_$(corner).lib)

$(TOP_ECO)/views.sha256: $(TOP)/6_final.odb $(ECO_VIEWS)/pgdir_slice_slow.lib FORCE
	@mkdir -p $(TOP_ECO)
	@$(STAMP) $@ $(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP_BASE) flow/pgdir_top/views.tcl $(ECO_SLICE_VIEWS)

$(TOP_ECO)/views/pgdir_top_slow.lib: $(TOP_ECO)/views.sha256
	@mkdir -p $(TOP_ECO)/views
	cp flow/constraints/pgdir_top.sdc $(TOP_ECO)/views/pgdir_top.sdc
	cp $(TOP)/6_final.spef $(TOP_ECO)/views/pgdir_top.spef
	@for corner in $(VIEW_CORNERS); do \
	  echo "make: $$corner views of pgdir_top with the changed slice"; \
	  VIEW_CORNER=$$corner VIEWS_OUT=$(TOP_ECO)/views DESIGN=pgdir_top SLICE_VIEWS=$(ECO_VIEWS) $(OPENROAD) flow/pgdir_top/views.tcl \
	    > $(TOP_ECO)/views_$$corner.log 2>&1 || { tail -20 $(TOP_ECO)/views_$$corner.log; exit 1; }; \
	done

top-eco: $(TOP_ECO)/6_final.gds $(TOP_ECO)/views/pgdir_top_slow.lib

# Every check that CI runs, with a count of passed and failed steps
ci:
	bash scripts/ci.sh

# Unit benches, each checked against its mutant
.PHONY: unit-bench
unit-bench:
	bash scripts/unit_bench.sh --mutant build/unit_bench/mutants

# Every level to GDS, the sign-off command on each and the project's own level checks, outside CI
signoff:
	bash scripts/signoff.sh

# Protocol models, outside CI
model:
	bash scripts/run_models.sh

# Layout picture of a stage, the placed slice by default
IMAGE_STAGE ?= 3_place
export IMAGE_STAGE
image: $(BUILD)/$(IMAGE_STAGE).odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -gui scripts/layout_image.tcl

# Pictures by unit and of global-route congestion, read from databases already built
.PHONY: unit-image congestion-image
CONGESTION_STAGE ?= $(if $(filter pgdir_top,$(DESIGN)),4_groute,5_route)
unit-image:
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -gui scripts/unit_image.tcl
congestion-image:
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=$(CONGESTION_STAGE) openroad -no_init -no_splash -exit -gui scripts/congestion_image.tcl

# Port budget files of both levels from the SDCs in the views, as make handoff writes them,
# for the sign-off's comparison with the committed ones
.PHONY: budgets budgets-eco
budgets:
	@mkdir -p build/budgets/base/pgdir_slice build/budgets/base/pgdir_top
	@for level in pgdir_slice pgdir_top; do \
	  $(PYTHON) scripts/budgets.py --level $$level --slice-sdc build/pgdir_slice/views/pgdir_slice.sdc \
	    --top-sdc build/pgdir_top/views/pgdir_top.sdc --out build/budgets/base/$$level/$$level.budget || exit 1; \
	done
budgets-eco:
	@mkdir -p build/budgets/eco/pgdir_slice build/budgets/eco/pgdir_top
	@for level in pgdir_slice pgdir_top; do \
	  $(PYTHON) scripts/budgets.py --level $$level --slice-sdc build/eco/views/pgdir_slice.sdc \
	    --top-sdc build/pgdir_top/views/pgdir_top.sdc --out build/budgets/eco/$$level/$$level.budget || exit 1; \
	done

# Hand-off folders in build/handoff with their manifest (also written to handoff/MANIFEST), and
# with handoff-views the small text views in handoff/. Nothing is rebuilt: the files are taken as
# they stand in build/. HANDOFF_RUNS names the run behind each design and level, for example
# "base_slice=slice_signoff_7 eco_slice=slice_eco_2 base_top=top_route_2 eco_top=top_eco_1".
.PHONY: handoff handoff-views
HANDOFF_RUNS ?=
handoff:
	bash scripts/handoff.sh $(HANDOFF_RUNS)

handoff-views:
	bash scripts/handoff.sh --views $(HANDOFF_RUNS)

clean-slice:
	rm -rf $(BUILD)
