# ivf_slice implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := ivf_slice
THREADS ?= 4
LANES ?= 4
BUILD_DIR := build/$(DESIGN)
REPORTS := $(BUILD_DIR)/reports
LOGS := $(BUILD_DIR)/logs
PYTHON_EXE ?= python3

export BUILD_DIR THREADS
export TMPDIR := /tmp

OPENROAD := openroad -exit -no_init -threads $(THREADS)
YOSYS := yosys -q

# Sources named by design.json
RTL_FILES := $(shell python3 -c 'import json; design = json.load(open("design.json")); print(" ".join(design["files"]))' 2>/dev/null)
RTL_INCLUDES := $(shell python3 -c 'import json, glob; design = json.load(open("design.json")); print(" ".join(f for d in design["inc"] for f in glob.glob(d + "/*")))' 2>/dev/null)
SYNTH_INPUTS := design.json $(RTL_FILES) $(RTL_INCLUDES) flow/synth.tcl

# Stage scripts and what they read besides the previous checkpoint
OPENROAD_SETUP := flow/setup.tcl
FINAL_INPUTS := flow/final.tcl $(OPENROAD_SETUP) constraints/func.sdc
FLOORPLAN_INPUTS := flow/floorplan.tcl $(OPENROAD_SETUP) constraints/func.sdc
SCAN_INPUTS := flow/scan_swap.tcl $(OPENROAD_SETUP)
PDN_INPUTS := flow/pdn.tcl $(OPENROAD_SETUP) scripts/bumps.py
IR_INPUTS := flow/ir_floorplan.tcl $(OPENROAD_SETUP) scripts/bumps.py
GPLACE_INPUTS := flow/global_place.tcl $(OPENROAD_SETUP) constraints/func.sdc
STITCH_INPUTS := flow/scan_stitch.tcl $(OPENROAD_SETUP)
REPAIR_INPUTS := flow/repair.tcl $(OPENROAD_SETUP) constraints/func.sdc
DETAIL_INPUTS := flow/detail_place.tcl $(OPENROAD_SETUP) constraints/func.sdc

# Write a content stamp of the prerequisites
# The stamp is rewritten only when the hash changes, so a stage reruns only when the content of its inputs changed,
# whatever their timestamps in a fresh checkout. $(1) adds settings that belong in the hash.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo "settings: $(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

SIGNOFF_JOBS ?= 8

# Router memory
# With glibc's default, blocks of the router's workers stay in the heap after use; allocations of 1 MB and more
# are mapped and returned instead, and the heap is trimmed above 4 MB. Every
# detailed route takes these settings, the ECO's too.
ROUTER_MALLOC := MALLOC_MMAP_THRESHOLD_=1048576 MALLOC_TRIM_THRESHOLD_=4194304

# Detailed route of a change on a routed database (the ECO's two stages, and the block's buffered repair round), up
# to two attempts a session, up to four sessions
# $(1) is the input database, $(2) the list of nets, $(3) the output database and $(4) the tag of the route's reports,
# logs and resume database. A session whose first attempt stops with DRT-1231 takes up the pins' cells' nets and
# routes again; if that attempt stops too or leaves markers, it writes $(4)_resume.odb and exits with status 3, and
# the next session starts from it.
define eco_droute
	rm -f $(BUILD_DIR)/reports/$(4)_attempts.rpt $(BUILD_DIR)/$(4)_resume.odb
	for session in 1 2 3 4; do \
	    start=$$( [ $$session = 1 ] || echo $(BUILD_DIR)/$(4)_resume.odb ); \
	    status=0; \
	    ECO_DROUTE_INPUT=$(1) ECO_DROUTE_NETS=$(2) ECO_DROUTE_OUTPUT=$(3) ECO_DROUTE_TAG=$(4) \
	        ECO_DROUTE_START=$$start $(ROUTER_MALLOC) $(OPENROAD) -log $(LOGS)/$(4)_$$session.log \
	        flow/eco_droute.tcl || status=$$?; \
	    [ $$status = 3 ] || exit $$status; \
	done; \
	echo "eco_droute: four sessions stopped with DRT-1231"; exit 1
endef

# Release 1.1 (the vector count ECO): its patch, its build folder and the release 1.0 folder it starts from
ECO_PATCH := eco/vectors.patch
ECO_DIR := build/$(DESIGN)_eco
ECO_SRC := $(ECO_DIR)/src
BASE_DIR := build/$(DESIGN)
ECO_TREE := design.json $(RTL_FILES) $(shell find tb model scripts tests -type f -not -path '*/__pycache__/*' | sort)

.PHONY: signoff own-checks all synth floorplan scan pdn ir-floorplan global-place stitch repair place picture routed-picture trial-synth clean FORCE \
	ci ci-function ci-flow ci-early ci-checks checks latency lanes xcheck scan-shift power-window ir-report integration-figures

all: final views

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_1_floorplan.odb
scan: $(BUILD_DIR)/2_2_scan.odb
pdn: $(BUILD_DIR)/2_3_pdn.odb
ir-floorplan: $(REPORTS)/ir_floorplan.rpt
global-place: $(BUILD_DIR)/3_1_gplace.odb
stitch: $(BUILD_DIR)/3_2_stitch.odb
repair: $(BUILD_DIR)/3_3_repair.odb
place: $(BUILD_DIR)/3_4_place.odb $(REPORTS)/placed.png
picture: $(REPORTS)/placed.png
routed-picture: $(REPORTS)/routed.png

ifneq ($(ECO_MODE),1)
# Synthesis
$(BUILD_DIR)/1_synth.sha256: $(SYNTH_INPUTS) FORCE
	$(call stamp,LANES=$(LANES))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.sha256
	@mkdir -p $(LOGS)
	@echo "== synthesis, LANES=$(LANES)"
	LANES=$(LANES) $(YOSYS) -l $(LOGS)/1_synth.log -c flow/synth.tcl
	@grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(BUILD_DIR)/1_synth_stat.txt

# Floorplan
$(BUILD_DIR)/2_1_floorplan.sha256: $(BUILD_DIR)/1_synth.v $(FLOORPLAN_INPUTS) FORCE
	$(call stamp)

$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/2_1_floorplan.sha256
	@mkdir -p $(LOGS)
	@echo "== floorplan"
	$(OPENROAD) -log $(LOGS)/2_1_floorplan.log flow/floorplan.tcl

# Scan flop swap
$(BUILD_DIR)/2_2_scan.sha256: $(BUILD_DIR)/2_1_floorplan.odb $(SCAN_INPUTS) FORCE
	$(call stamp)

$(BUILD_DIR)/2_2_scan.odb: $(BUILD_DIR)/2_2_scan.sha256
	@echo "== scan swap"
	$(OPENROAD) -log $(LOGS)/2_2_scan.log flow/scan_swap.tcl

# Power grid
$(BUILD_DIR)/2_3_pdn.sha256: $(BUILD_DIR)/2_2_scan.odb $(PDN_INPUTS) FORCE
	$(call stamp)

$(BUILD_DIR)/2_3_pdn.odb: $(BUILD_DIR)/2_3_pdn.sha256
	@echo "== power grid"
	$(OPENROAD) -log $(LOGS)/2_3_pdn.log flow/pdn.tcl

# IR drop at the floorplan
$(REPORTS)/ir_floorplan.sha256: $(BUILD_DIR)/2_3_pdn.odb $(IR_INPUTS) FORCE
	$(call stamp)

$(REPORTS)/ir_floorplan.rpt: $(REPORTS)/ir_floorplan.sha256
	@echo "== IR drop at the floorplan"
	$(OPENROAD) -log $(LOGS)/ir_floorplan.log flow/ir_floorplan.tcl

# Global placement
$(BUILD_DIR)/3_1_gplace.sha256: $(BUILD_DIR)/2_3_pdn.odb $(GPLACE_INPUTS) FORCE
	$(call stamp)

$(BUILD_DIR)/3_1_gplace.odb: $(BUILD_DIR)/3_1_gplace.sha256
	@echo "== global placement"
	$(OPENROAD) -log $(LOGS)/3_1_gplace.log flow/global_place.tcl

# Scan stitching
$(BUILD_DIR)/3_2_stitch.sha256: $(BUILD_DIR)/3_1_gplace.odb $(STITCH_INPUTS) FORCE
	$(call stamp)

$(BUILD_DIR)/3_2_stitch.odb: $(BUILD_DIR)/3_2_stitch.sha256
	@echo "== scan stitching"
	$(OPENROAD) -log $(LOGS)/3_2_stitch.log flow/scan_stitch.tcl

# Repair
$(BUILD_DIR)/3_3_repair.sha256: $(BUILD_DIR)/3_2_stitch.odb $(REPAIR_INPUTS) FORCE
	$(call stamp)

$(BUILD_DIR)/3_3_repair.odb: $(BUILD_DIR)/3_3_repair.sha256
	@echo "== repair"
	$(OPENROAD) -log $(LOGS)/3_3_repair.log flow/repair.tcl

# Detailed placement
$(BUILD_DIR)/3_4_place.sha256: $(BUILD_DIR)/3_3_repair.odb $(DETAIL_INPUTS) FORCE
	$(call stamp)

$(BUILD_DIR)/3_4_place.odb: $(BUILD_DIR)/3_4_place.sha256
	@echo "== detailed placement"
	$(OPENROAD) -log $(LOGS)/3_4_place.log flow/detail_place.tcl

$(BUILD_DIR)/3_4_place.def: $(BUILD_DIR)/3_4_place.odb

# Placed picture
$(REPORTS)/placed.png: $(BUILD_DIR)/3_4_place.def flow/layout_picture.py
	@echo "== placed picture"
	$(PYTHON_EXE) flow/layout_picture.py $< $@ > $(LOGS)/placed_picture.log 2>&1
	@grep '^layout_picture' $(LOGS)/placed_picture.log

# Stage scripts after placement and what they read besides the previous checkpoint
CTS_INPUTS := flow/cts.tcl $(OPENROAD_SETUP) constraints/func.sdc
GROUTE_INPUTS := flow/global_route.tcl $(OPENROAD_SETUP) constraints/func.sdc
DROUTE_INPUTS := flow/detail_route.tcl $(OPENROAD_SETUP) constraints/func.sdc
ECO_INPUTS := flow/eco.tcl flow/eco_split_pins.tcl flow/extract.tcl $(OPENROAD_SETUP) constraints/func.sdc

.PHONY: cts route

cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_2_route.odb

# Clock tree
$(BUILD_DIR)/4_cts.sha256: $(BUILD_DIR)/3_4_place.odb $(CTS_INPUTS) FORCE
	$(call stamp)

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.sha256
	@echo "== clock tree"
	$(OPENROAD) -log $(LOGS)/4_cts.log flow/cts.tcl

# Global routing
$(BUILD_DIR)/5_1_groute.sha256: $(BUILD_DIR)/4_cts.odb $(GROUTE_INPUTS) FORCE
	$(call stamp)

$(BUILD_DIR)/5_1_groute.odb: $(BUILD_DIR)/5_1_groute.sha256
	@echo "== global routing"
	$(OPENROAD) -log $(LOGS)/5_1_groute.log flow/global_route.tcl

# Router memory probe: the first pass of the route under a chosen allocator (runs/route_memory.rst)
# ROUTER_ALLOC=glibc uses ROUTER_MALLOC above; ROUTER_ALLOC=jemalloc preloads the system's jemalloc with unused pages
# returned within a second. The log and the resident-size samples go to $(LOGS)/route_memory_$(ROUTER_ALLOC).*.
ROUTER_ALLOC ?= jemalloc
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ifeq ($(ROUTER_ALLOC),jemalloc)
PROBE_ENV := LD_PRELOAD=$(JEMALLOC) MALLOC_CONF=background_thread:true,dirty_decay_ms:1000,muzzy_decay_ms:0
else
PROBE_ENV := $(ROUTER_MALLOC)
endif
.PHONY: route-memory-probe
route-memory-probe: $(BUILD_DIR)/5_1_groute.odb
	@test "$(ROUTER_ALLOC)" != jemalloc || test -f $(JEMALLOC) || { echo "route-memory-probe: $(JEMALLOC) is missing"; exit 1; }
	@mkdir -p $(LOGS)
	$(PROBE_ENV) $(OPENROAD) -log $(LOGS)/route_memory_$(ROUTER_ALLOC).log flow/route_memory_probe.tcl & pid=$$!; \
	    while kill -0 $$pid 2>/dev/null; do \
	        echo "$$(date +%s) $$(ps -o rss= -p $$pid)" >> $(LOGS)/route_memory_$(ROUTER_ALLOC).rss; \
	        sleep 30; done; wait $$pid
	@sort -k2 -n $(LOGS)/route_memory_$(ROUTER_ALLOC).rss | tail -1 | awk '{printf "route-memory-probe: peak resident %.0f MB\n", $$2/1024}'

# Detailed routing, fill and extraction for the repair round
# The script sets 8 threads for the router itself and $(THREADS) elsewhere.
$(BUILD_DIR)/5_2_route.sha256: $(BUILD_DIR)/5_1_groute.odb $(DROUTE_INPUTS) FORCE
	$(call stamp)

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_2_route.sha256
	@echo "== detailed routing"
	$(ROUTER_MALLOC) $(OPENROAD) -log $(LOGS)/5_2_route.log flow/detail_route.tcl

$(BUILD_DIR)/5_2_route.spef: $(BUILD_DIR)/5_2_route.odb

# Last repair round on extracted wires
# ECO_ROUND=vt, the default, brings the SRAM leads into their window and repairs setup and hold by threshold swaps
# alone, which need no routing. ECO_ROUND=1 repairs setup by the same swaps and hold with buffers to 8 ps at FF,
# takes up and routes the change globally as the ECO's stages do (flow/eco_takeup.tcl) and routes it in detail with
# flow/eco_droute.tcl (runs/eco_vectors.rst). ECO_ROUND=swap only takes the clock tree to SLVT, and ECO_ROUND=0
# passes the routed database on unchanged, for a sign-off run of the block as routed.
ECO_ROUND ?= vt
ifeq ($(ECO_ROUND),1)
ECO_INPUTS += flow/eco_takeup.tcl flow/eco_droute.tcl
endif
$(BUILD_DIR)/5_3_eco.sha256: $(BUILD_DIR)/5_2_route.odb $(BUILD_DIR)/5_2_route.spef $(ECO_INPUTS) FORCE
	$(call stamp,ECO_ROUND=$(ECO_ROUND))

$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/5_3_eco.sha256
ifeq ($(ECO_ROUND),0)
	@echo "== repair round left out: the routed database goes on unchanged"
	cp $(BUILD_DIR)/5_2_route.odb $@
else ifeq ($(ECO_ROUND),swap)
	@echo "== repair round, clock tree swap only"
	ECO_SWAP_ONLY=1 $(OPENROAD) -log $(LOGS)/5_3_eco.log flow/eco.tcl
else ifeq ($(ECO_ROUND),vt)
	@echo "== repair round, threshold swaps only"
	ECO_VT_ONLY=1 $(OPENROAD) -log $(LOGS)/5_3_eco.log flow/eco.tcl
else
	@echo "== repair round with buffers and its global route, then its detailed route"
	$(OPENROAD) -log $(LOGS)/5_3_eco.log flow/eco.tcl
	$(call eco_droute,$(BUILD_DIR)/5_3_eco_groute.odb,$(REPORTS)/eco_round_routed_nets.txt,$@,eco_round_droute)
endif

# The buffered repair round on a copy of the routed block, in a folder of its own
# The release is built with the default round. make round1 runs ECO_ROUND=1's script on a copy of the block's routed
# database in ROUND1_DIR and routes its change in detail there, so that the round can be shown to route clean while
# the release's build stays as it is. make round1-groute stops after the round's global route; make round1 starts
# from that database when it exists, and ends with the final stage's extraction and timing in ROUND1_DIR.
ROUND1_DIR := build/$(DESIGN)_round1
.PHONY: round1 round1-groute round1-droute
round1-groute: $(BUILD_DIR)/5_2_route.odb $(BUILD_DIR)/5_2_route.spef
	@echo "== buffered repair round on a copy of the routed block, in $(ROUND1_DIR)"
	rm -rf $(ROUND1_DIR)
	mkdir -p $(ROUND1_DIR)/logs $(ROUND1_DIR)/reports
	cp $^ $(ROUND1_DIR)/
	BUILD_DIR=$(ROUND1_DIR) $(OPENROAD) -log $(ROUND1_DIR)/logs/5_3_eco.log flow/eco.tcl

round1:
	test -f $(ROUND1_DIR)/5_3_eco_groute.odb || $(MAKE) round1-groute
	$(MAKE) BUILD_DIR=$(ROUND1_DIR) round1-droute
	@echo "== final stage of the buffered repair round in $(ROUND1_DIR), for its extracted timing"
	BUILD_DIR=$(ROUND1_DIR) $(OPENROAD) -log $(ROUND1_DIR)/logs/6_final.log flow/final.tcl

round1-droute:
	@echo "== detailed route of the buffered repair round in $(BUILD_DIR)"
	$(call eco_droute,$(BUILD_DIR)/5_3_eco_groute.odb,$(REPORTS)/eco_round_routed_nets.txt,$(BUILD_DIR)/5_3_eco.odb,eco_round_droute)

else
# Release 1.1 build: the vector count ECO on the release 1.0 database
# A recursive make with ECO_MODE=1 and BUILD_DIR=$(ECO_DIR) builds the ECO's stages in place of the block's own, so
# that the final stage, views and checks below serve both releases. The eco target starts it.
$(BUILD_DIR)/src.sha256: $(ECO_PATCH) $(ECO_TREE) FORCE
	$(call stamp)

$(BUILD_DIR)/design.json: $(BUILD_DIR)/src.sha256
	@echo "== ECO sources: the release 1.0 tree with $(ECO_PATCH)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r design.json rtl tb tests model scripts $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	    d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	    d["model"] = p + d["model"]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	    $(ECO_SRC)/design.json $(ECO_SRC) $@

$(addprefix $(ECO_SRC)/,$(RTL_FILES)): $(BUILD_DIR)/design.json

$(BUILD_DIR)/1_synth.sha256: $(BUILD_DIR)/design.json $(addprefix $(ECO_SRC)/,$(RTL_FILES)) flow/synth.tcl FORCE
	$(call stamp,LANES=$(LANES))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.sha256
	@mkdir -p $(LOGS)
	@echo "== synthesis of the patched RTL, LANES=$(LANES), with the release 1.0 settings"
	cd $(ECO_SRC) && BUILD_DIR=.. LANES=$(LANES) $(YOSYS) -l ../logs/1_synth.log -c $(CURDIR)/flow/synth.tcl
	@grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(BUILD_DIR)/1_synth_stat.txt

# Release 1.0 database, built by the block's own stages
.PHONY: base-final
base-final:
	$(MAKE) ECO_MODE= BUILD_DIR=$(BASE_DIR) final

$(BASE_DIR)/6_final.odb $(BASE_DIR)/1_synth.v: base-final

# Copy the changed registers' cones into the release 1.0 database
$(BUILD_DIR)/7_1_patch.sha256: $(BASE_DIR)/6_final.odb $(BASE_DIR)/1_synth.v $(BUILD_DIR)/1_synth.v \
    flow/eco_patch.tcl flow/eco_cones.py $(OPENROAD_SETUP) FORCE
	$(call stamp)

$(BUILD_DIR)/7_1_patch.odb: $(BUILD_DIR)/7_1_patch.sha256
	@mkdir -p $(LOGS)
	@echo "== ECO patch"
	$(OPENROAD) -log $(LOGS)/7_1_patch.log flow/eco_patch.tcl

# Place and repair the change, and route it globally
$(BUILD_DIR)/7_2_groute.sha256: $(BUILD_DIR)/7_1_patch.odb $(BASE_DIR)/6_final_SS.spef flow/eco_groute.tcl flow/eco_takeup.tcl flow/eco_split_pins.tcl \
    $(OPENROAD_SETUP) constraints/func.sdc FORCE
	$(call stamp)

$(BUILD_DIR)/7_2_groute.odb: $(BUILD_DIR)/7_2_groute.sha256
	@echo "== ECO placement, repair and global route"
	$(OPENROAD) -log $(LOGS)/7_2_groute.log flow/eco_groute.tcl

# Route the changed nets
$(BUILD_DIR)/7_3_droute.sha256: $(BUILD_DIR)/7_2_groute.odb flow/eco_droute.tcl $(OPENROAD_SETUP) FORCE
	$(call stamp)

$(BUILD_DIR)/7_3_droute.odb: $(BUILD_DIR)/7_3_droute.sha256
	@echo "== ECO detailed route, up to two attempts a session"
	$(call eco_droute,$(BUILD_DIR)/7_2_groute.odb,$(BUILD_DIR)/reports/eco_routed_nets.txt,$@,eco_droute)

# Repair round on the routed ECO: slew and hold on the extracted wires, placement and global route of the repair
$(BUILD_DIR)/7_4_repair.sha256: $(BUILD_DIR)/7_3_droute.odb flow/eco_repair.tcl flow/eco_takeup.tcl flow/eco_split_pins.tcl flow/extract.tcl $(OPENROAD_SETUP) \
    constraints/func.sdc FORCE
	$(call stamp)

$(BUILD_DIR)/7_4_repair.odb: $(BUILD_DIR)/7_4_repair.sha256
	@echo "== ECO repair round and its global route"
	$(OPENROAD) -log $(LOGS)/7_4_repair.log flow/eco_repair.tcl

# Route the repair round's nets
$(BUILD_DIR)/7_5_route.sha256: $(BUILD_DIR)/7_4_repair.odb flow/eco_droute.tcl $(OPENROAD_SETUP) FORCE
	$(call stamp)

$(BUILD_DIR)/7_5_route.odb: $(BUILD_DIR)/7_5_route.sha256
	@echo "== ECO repair round's detailed route, up to two attempts a session"
	$(call eco_droute,$(BUILD_DIR)/7_4_repair.odb,$(BUILD_DIR)/reports/eco_repair_routed_nets.txt,$@,eco_repair_droute)

# Threshold swaps on the routed ECO
# The block's default round (flow/eco.tcl with ECO_VT_ONLY) runs unchanged in a folder of its own, where the routed
# ECO stands as its input, so that the block's stamps stay as they are. It mends setup and hold misses of a few
# picoseconds that the route leaves, and the SRAM leads, without routing.
ECO_VT_DIR := $(BUILD_DIR)/vt
$(BUILD_DIR)/5_3_eco.sha256: $(BUILD_DIR)/7_5_route.odb flow/eco.tcl flow/eco_split_pins.tcl flow/extract.tcl $(OPENROAD_SETUP) \
    constraints/func.sdc FORCE
	$(call stamp)

$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/5_3_eco.sha256
	@echo "== threshold swaps on the routed ECO"
	rm -rf $(ECO_VT_DIR)
	mkdir -p $(ECO_VT_DIR)/logs $(ECO_VT_DIR)/reports
	cp $(BUILD_DIR)/7_5_route.odb $(ECO_VT_DIR)/5_2_route.odb
	BUILD_DIR=$(ECO_VT_DIR) ECO_VT_ONLY=1 $(OPENROAD) -log $(LOGS)/5_3_eco.log flow/eco.tcl
	cp $(ECO_VT_DIR)/logs/5_3_eco_extract.log $(LOGS)/
	mv $(ECO_VT_DIR)/5_3_eco.odb $@
	rm -rf $(ECO_VT_DIR)

endif

.PHONY: eco final gds views update-views

eco: $(BUILD_DIR)/5_3_eco.odb
final: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds
gds: $(BUILD_DIR)/6_final.gds

# Final database, DEF, netlist, SDC, parasitics and timing reports
$(BUILD_DIR)/6_final.sha256: $(BUILD_DIR)/5_3_eco.odb $(FINAL_INPUTS) FORCE
	$(call stamp)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.sha256
	@echo "== final"
	$(OPENROAD) -log $(LOGS)/6_final.log flow/final.tcl

$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.sdc $(BUILD_DIR)/6_final_SS.spef \
    $(BUILD_DIR)/6_final_FF.spef: $(BUILD_DIR)/6_final.odb

# GDS
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def flow/stream_gds.py
	@echo "== GDS"
	$(PYTHON_EXE) flow/stream_gds.py $< $@ 2>&1 | tee $(LOGS)/6_final_gds.log

# Routed picture
$(REPORTS)/routed.png: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.def flow/routed_picture.py
	@echo "== routed picture"
	$(PYTHON_EXE) flow/routed_picture.py $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.def $@ > $(LOGS)/routed_picture.log 2>&1
	@grep '^routed_picture' $(LOGS)/routed_picture.log

# Hand-off views
HANDOFF := $(BUILD_DIR)/handoff
VIEWS_INPUTS := flow/views.tcl constraints/func.sdc
VIEW_FILES := ivf_slice.lef ivf_slice_SS.lib ivf_slice_FF.lib ivf_slice_TT.lib

views: $(addprefix $(HANDOFF)/,$(VIEW_FILES) ivf_slice.gds ivf_slice.v ivf_slice.spef ivf_slice_func.sdc \
    ivf_slice_shift.sdc)

# Timing models, one corner a session, and the abstract from the SS session
$(HANDOFF)/ivf_slice_%.lib: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final_SS.spef $(BUILD_DIR)/6_final_FF.spef \
    $(VIEWS_INPUTS)
	@mkdir -p $(LOGS)
	@echo "== timing model, $*"
	CORNER=$* $(OPENROAD) -log $(LOGS)/views_$*.log flow/views.tcl
	@grep '^views:' $(LOGS)/views_$*.log

$(HANDOFF)/ivf_slice.lef: $(HANDOFF)/ivf_slice_SS.lib

# Copy the layout, netlist, extraction and mode constraints as they are
# The final stage writes one extraction under both corner names, so the SS copy serves every corner.
$(HANDOFF)/ivf_slice.gds: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/ivf_slice.v: $(BUILD_DIR)/6_final.v
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/ivf_slice.spef: $(BUILD_DIR)/6_final_SS.spef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/ivf_slice_%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# Take the built abstract and models into views/ and renew the pin map, for a commit after the block changed
update-views: views
	@mkdir -p views
	cp $(addprefix $(HANDOFF)/,$(VIEW_FILES)) views/
	python3 scripts/pin_map.py --lef $(HANDOFF)/ivf_slice.lef --sdc $(BUILD_DIR)/6_final.sdc --write doc/pin_map.rst

# Trial synthesis at 3, 4 and 5 lanes
trial-synth: build/trial/3/1_synth.v build/trial/4/1_synth.v build/trial/5/1_synth.v
	@for lanes in 3 4 5; do \
	    printf "LANES=%s  " $$lanes; grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' build/trial/$$lanes/1_synth_stat.txt; \
	done

.PRECIOUS: build/trial/%/1_synth.sha256

build/trial/%/1_synth.sha256: $(SYNTH_INPUTS) FORCE
	$(call stamp,LANES=$*)

build/trial/%/1_synth.v: build/trial/%/1_synth.sha256
	@echo "== trial synthesis, LANES=$*"
	BUILD_DIR=build/trial/$* LANES=$* $(YOSYS) -l build/trial/$*/1_synth.log -c flow/synth.tcl

# Own checks on a database: floorplan and scan targets, bump landing, Vt mix
CHECK_DB ?= $(BUILD_DIR)/3_4_place.odb
checks: $(CHECK_DB)
	@echo "== own checks on $(CHECK_DB)"
	CHECK_ODB=$(CHECK_DB) openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl
	CHECK_ODB=$(CHECK_DB) openroad -exit -no_init scripts/check_bumps.tcl
	CHECK_ODB=$(CHECK_DB) openroad -exit -no_init scripts/check_vt_mix.tcl

# Vector latency monitor over the runs without contention
latency:
	tb/run_latency.sh

# Wrap and rate runs at 3 and 5 lanes
lanes:
	tb/run_lanes.sh

# Peak window of the workload run, which the sign-off power settings name
power-window:
	tb/run_power_window.sh

# Four-state reset check of the RTL, then of the placed netlist when it exists
xcheck:
	scripts/reset_xcheck.sh

# Scan shift through every chain of a netlist written from the stitched database
SCAN_DB ?= $(BUILD_DIR)/3_4_place.odb
$(BUILD_DIR)/scan_netlist.v: $(SCAN_DB)
	echo "read_db $(SCAN_DB); write_verilog $@" > $(BUILD_DIR)/write_scan_netlist.tcl
	openroad -exit -no_init $(BUILD_DIR)/write_scan_netlist.tcl

scan-shift: $(BUILD_DIR)/scan_netlist.v
	scripts/scan_shift.sh $< $(REPORTS)/scan_chains.txt

# Whole sign-off of the final database and GDS, then the own checks
# signoff run exits 0 on PASS, OPEN and PARTIAL and 1 on FAIL; its verdict and report stay in $(SIGNOFF_OUT).
# RECORD=1 renews runs/signoff.csv with the run's figures, to be committed after a change that moves them.
# The own checks run whatever the verdict, and the target fails if either part failed. make signoff runs release
# 1.0 and then the ECO of release 1.1, each with its own configuration.
FINAL_DB := $(BUILD_DIR)/6_final.odb
FINAL_NETLIST := $(BUILD_DIR)/6_final.v
ifeq ($(ECO_MODE),1)
SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml
SIGNOFF_OUT := build/signoff/eco_full
TREE := $(ECO_SRC)
TREE_CHECKS := sh $(TREE)/scripts/vectors_wrap.sh || status=1;
else
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := build/signoff/full
TREE := .
TREE_CHECKS :=
endif

.PHONY: eco-final eco-signoff eco-views eco-update-views signoff-run
signoff:
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

signoff-run: $(FINAL_DB) $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/1_synth.v views
	@echo "== sign-off: whole run of $(SIGNOFF_CONFIG) on $(FINAL_DB)"
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) --out $(SIGNOFF_OUT) 2>&1 \
	    | tee $(LOGS)/signoff.log \
	    || status=1; \
	$(MAKE) own-checks || status=1; \
	tail -1 $(LOGS)/signoff.log; \
	exit $$status

own-checks: $(FINAL_DB) $(FINAL_NETLIST) views
	@echo "== own checks on the final database, netlist and views of $(BUILD_DIR)"
	status=0; \
	python3 scripts/pin_map.py --lef $(HANDOFF)/ivf_slice.lef --sdc $(BUILD_DIR)/6_final.sdc --check doc/pin_map.rst \
	    || status=1; \
	$(OPENROAD) -log $(LOGS)/check_timing_model.log scripts/check_timing_model.tcl || status=1; \
	$(MAKE) checks CHECK_DB=$(FINAL_DB) || status=1; \
	$(TREE)/scripts/reset_xcheck.sh $(CURDIR)/$(FINAL_NETLIST) || status=1; \
	$(TREE)/scripts/scan_shift.sh $(CURDIR)/$(FINAL_NETLIST) $(CURDIR)/$(REPORTS)/scan_chains.txt || status=1; \
	$(TREE)/tb/run_latency.sh || status=1; \
	$(TREE)/tb/run_power_window.sh || status=1; \
	$(TREE_CHECKS) \
	CHECK_ODB=$(FINAL_DB) $(OPENROAD) -log $(LOGS)/clock_report.log scripts/clock_report.tcl || status=1; \
	exit $$status

# Release 1.1: the ECO's database, views and sign-off
ECO_MAKE := $(MAKE) ECO_MODE=1 BUILD_DIR=$(ECO_DIR)
eco-final:
	$(ECO_MAKE) final views

eco-signoff:
	$(ECO_MAKE) signoff-run

eco-views:
	$(ECO_MAKE) views

eco-update-views:
	$(ECO_MAKE) views
	@mkdir -p views/1.1
	cp $(addprefix $(ECO_DIR)/handoff/,$(VIEW_FILES)) views/1.1/

# IR report figures and drop map from a whole sign-off run and the final database
# SIGNOFF_RUN names the run in the report, for example SIGNOFF_RUN="run C, commit 1234abc".
SIGNOFF_DIR ?= build/signoff/full
SIGNOFF_RUN ?=
IR_REPORT_INPUTS := $(SIGNOFF_DIR)/report.json $(SIGNOFF_DIR)/ir/VDD.voltage.csv $(SIGNOFF_DIR)/ir/VSS.voltage.csv \
	$(SIGNOFF_DIR)/ir/VDD.log $(SIGNOFF_DIR)/power/instances.tsv signoff/$(DESIGN).power.toml

$(REPORTS)/grid_layers.txt: $(FINAL_DB) scripts/grid_layers.tcl
	@echo "== power grid by layer"
	CHECK_ODB=$(FINAL_DB) GRID_LAYERS=$@ $(OPENROAD) -log $(LOGS)/grid_layers.log scripts/grid_layers.tcl

ir-report: $(REPORTS)/grid_layers.txt $(IR_REPORT_INPUTS) scripts/ir_report.py scripts/bumps.py scripts/power_config.py
	@if [ -z "$(SIGNOFF_RUN)" ]; then echo "ir-report: set SIGNOFF_RUN to the run and commit of $(SIGNOFF_DIR)"; exit 1; fi
	@echo "== IR report figures from $(SIGNOFF_DIR)"
	$(PYTHON_EXE) scripts/ir_report.py --signoff $(SIGNOFF_DIR) --grid $(REPORTS)/grid_layers.txt \
	    --power-config signoff/$(DESIGN).power.toml --run "$(SIGNOFF_RUN)" --include doc/ir_figures.inc --png doc/ir_drop.png

# Integration note figures from a whole sign-off run and the scan chain list
# Release 1.1 writes its own include: make ECO_MODE=1 BUILD_DIR=build/ivf_slice_eco SIGNOFF_DIR=build/signoff/eco_full
# INTEGRATION_INCLUDE=doc/integration_figures_1_1.inc SIGNOFF_RUN="..." integration-figures
INTEGRATION_INCLUDE ?= doc/integration_figures.inc
integration-figures: $(SIGNOFF_DIR)/report.json $(SIGNOFF_DIR)/drc/violations.txt $(REPORTS)/scan_chains.txt \
    scripts/integration_figures.py scripts/bumps.py
	@if [ -z "$(SIGNOFF_RUN)" ]; then echo "integration-figures: set SIGNOFF_RUN to the run and commit of $(SIGNOFF_DIR)"; exit 1; fi
	@echo "== integration note figures from $(SIGNOFF_DIR)"
	$(PYTHON_EXE) scripts/integration_figures.py --signoff $(SIGNOFF_DIR) --chains $(REPORTS)/scan_chains.txt \
	    --run "$(SIGNOFF_RUN)" --include $(INTEGRATION_INCLUDE)

# Continuous integration
# The function checks beside the flow through scan stitching after global placement, then the early sign-off run and
# the own checks on that database. Each part fails the target on its own verdict. Neither of the first two needs the
# other, so they run side by side (sign-off's SIGNOFF_JOBS processes and the flow's THREADS threads, 12 of a 15-core
# machine); in a row, as before, CI took 4,374 s at the last landing.
ci:
	$(MAKE) -j2 ci-function ci-flow
	$(MAKE) -j2 ci-early ci-checks

ci-function:
	@echo "== sign-off: lock, design, bench, coverage, mutants; four-state reset check"
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_function
	scripts/reset_xcheck.sh
	@echo "== release 1.1: sign-off function checks of the patched tree, and the VECTORS wrap simulation"
	$(MAKE) ECO_MODE=1 BUILD_DIR=$(ECO_DIR) $(ECO_DIR)/design.json
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out build/signoff/ci_eco_function
	sh $(ECO_SRC)/scripts/vectors_wrap.sh
	@echo "== wrap and rate runs at 3 and 5 lanes"
	$(MAKE) lanes

ci-flow: $(BUILD_DIR)/3_2_stitch.odb

ci-early: $(BUILD_DIR)/3_2_stitch.odb
	@echo "== sign-off: early run on the stitched global placement"
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/3_2_stitch.odb -j $(SIGNOFF_JOBS) --out build/signoff/ci_early

ci-checks: $(BUILD_DIR)/3_2_stitch.odb
	$(MAKE) checks CHECK_DB=$(BUILD_DIR)/3_2_stitch.odb

clean:
	rm -rf $(BUILD_DIR) build/trial
