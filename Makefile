SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place-port

NUM_VC ?= $(shell sed -n "s/.*define RTR_NUM_VC \([0-9]*\).*/\1/p" rtl/rtr_config.vh)
BUILD ?= build
PORT := $(BUILD)/rtr_port
TOP := $(BUILD)/rtr_top

SYNTH_SCRIPT ?= flow/synth.tcl
PORT_SDC ?= constraints/rtr_port_func.sdc
TOP_SDC ?= constraints/rtr_top_func.sdc
BENCH := $(BUILD)/bench
ACTIVITY ?= $(BENCH)/workload.saif
ACTIVITY_SCOPE ?= power_dump/bench/dut

RTL := $(sort $(wildcard rtl/*.v rtl/*.vh rtl/*.sv))
CONFIG := flow/config.tcl
OPENROAD := openroad -no_init -exit
TIME := /usr/bin/time -f "%e s elapsed, %M KB peak"

export TMPDIR := /tmp

# A stage runs only when the hash of its inputs' content differs from the one stored after its last
# successful run: $(call stage,STAMP,INPUT FILES,KEY,COMMAND)
define stage
	@mkdir -p $(dir $(1))logs
	@cat $(2) > /dev/null
	@hash=$$( { cat $(2); echo '$(3)'; } | sha256sum | cut -c1-32 ); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	  echo "$(notdir $(1)): inputs unchanged"; \
	else \
	  rm -f $(1); \
	  { $(4); } && echo $$hash > $(1); \
	fi
endef

# partition
.PHONY: synth-port floorplan-port pdn-port place-port abstract-port
synth-port:
	$(call stage,$(PORT)/synth.stamp,$(SYNTH_SCRIPT) $(RTL) $(wildcard designs/rtr_port.json),NUM_VC=$(NUM_VC),\
	  RTR_LEVEL=rtr_port RTR_NUM_VC=$(NUM_VC) RTR_OUT=$(PORT) $(TIME) -o $(PORT)/logs/synth.time \
	  yosys -q -c $(SYNTH_SCRIPT) -l $(PORT)/logs/synth.log > /dev/null)

floorplan-port: synth-port
	$(call stage,$(PORT)/floorplan.stamp,$(PORT)/synth.v flow/floorplan.tcl $(CONFIG) $(PORT_SDC),,\
	  RTR_OUT=$(PORT) RTR_SDC="$(PORT_SDC)" $(TIME) -o $(PORT)/logs/floorplan.time \
	  $(OPENROAD) flow/floorplan.tcl > $(PORT)/logs/floorplan.log 2>&1)

pdn-port: floorplan-port
	$(call stage,$(PORT)/pdn.stamp,$(PORT)/2_floorplan.odb flow/pdn.tcl $(CONFIG),,\
	  RTR_LEVEL=rtr_port RTR_OUT=$(PORT) $(TIME) -o $(PORT)/logs/pdn.time \
	  $(OPENROAD) flow/pdn.tcl > $(PORT)/logs/pdn.log 2>&1)

place-port: pdn-port
	$(call stage,$(PORT)/place.stamp,$(PORT)/3_pdn.odb flow/place.tcl $(CONFIG) $(PORT_SDC),,\
	  RTR_LEVEL=rtr_port RTR_OUT=$(PORT) RTR_SDC="$(PORT_SDC)" $(TIME) -o $(PORT)/logs/place.time \
	  $(OPENROAD) flow/place.tcl > $(PORT)/logs/place.log 2>&1)
	@grep "^placed:" $(PORT)/logs/place.log

# one session per corner, so that each view holds only its own corner's delays
abstract-port: place-port
	$(call stage,$(PORT)/abstract.stamp,$(PORT)/4_place.odb flow/abstract.tcl $(CONFIG) $(PORT_SDC),,\
	  for corner in slow typ fast; do \
	    RTR_OUT=$(PORT) RTR_STAGE=place RTR_VIEWS=$(PORT) RTR_SDC="$(PORT_SDC)" RTR_CORNER=$$corner \
	    $(TIME) -o $(PORT)/logs/abstract_$$corner.time \
	    $(OPENROAD) flow/abstract.tcl > $(PORT)/logs/abstract_$$corner.log 2>&1 || exit 1; \
	  done)

# partition from the tree to GDS; global routing stops the flow on any overflow, before detailed routing
KIT_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
SRAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
KLAYOUT_TECH := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
KLAYOUT_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
# comma-separated lists for the stream script, kept in variables so that $(call) does not split them
comma := ,
STREAM_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef$(comma)$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef$(comma)$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
STREAM_GDS := $(KIT_GDS)$(comma)$(SRAM_GDS)

.PHONY: cts-port grt-port route-port eco-port antenna-port finish-port gds-port
cts-port: place-port
	$(call stage,$(PORT)/cts.stamp,$(PORT)/4_place.odb flow/cts.tcl $(CONFIG) $(PORT_SDC),,\
	  RTR_OUT=$(PORT) RTR_SDC="$(PORT_SDC)" $(TIME) -o $(PORT)/logs/cts.time \
	  $(OPENROAD) flow/cts.tcl > $(PORT)/logs/cts.log 2>&1)
	@grep "^clock tree:" $(PORT)/logs/cts.log

grt-port: cts-port
	$(call stage,$(PORT)/grt.stamp,$(PORT)/5_cts.odb flow/route.tcl $(CONFIG) $(PORT_SDC),global,\
	  RTR_STEP=global RTR_OUT=$(PORT) RTR_SDC="$(PORT_SDC)" $(TIME) -o $(PORT)/logs/grt.time \
	  $(OPENROAD) flow/route.tcl > $(PORT)/logs/grt.log 2>&1)
	@grep "^global route:" $(PORT)/logs/grt.log

route-port: grt-port
	$(call stage,$(PORT)/route.stamp,$(PORT)/6_grt.odb flow/route.tcl $(CONFIG) $(PORT_SDC),detailed,\
	  RTR_STEP=detailed RTR_OUT=$(PORT) RTR_SDC="$(PORT_SDC)" $(TIME) -o $(PORT)/logs/route.time \
	  $(OPENROAD) flow/route.tcl > $(PORT)/logs/route.log 2>&1)
	@grep "^detailed route:" $(PORT)/logs/route.log

# repair on extracted parasitics, routed again where it changed the netlist: two rounds, each a stage of
# its own, so that a change to the last round's inputs starts from the first round's database; the last
# round also reads the repair-only constraints of PORT_ECO_SDC (the link inputs at their measured arrival)
PORT_ECO_SDC ?= constraints/rtr_port_eco.sdc
# the last round repairs setup to a wider margin than the stage's 0.1 ns, since its route moves paths
PORT_ECO_LAST_MARGIN := 0.2
PORT_ECO_ENV = RTR_LEVEL=rtr_port RTR_ROUNDS=2 RTR_OUT=$(PORT) RTR_ECO_SEQUENCE= RTR_ECO_SETUP_MARGIN= RTR_ECO_PASSES=

.PHONY: eco-1-port
eco-1-port: route-port
	$(call stage,$(PORT)/eco_1.stamp,$(PORT)/7_route.odb flow/eco.tcl $(CONFIG) $(PORT_SDC),round=1 rounds=2,\
	  $(PORT_ECO_ENV) RTR_ROUND=1 RTR_SDC="$(PORT_SDC)" $(TIME) -o $(PORT)/logs/eco_1.time \
	  $(OPENROAD) flow/eco.tcl > $(PORT)/logs/eco_1.log 2>&1)
	@grep -h "^eco" $(PORT)/logs/eco_1.log

eco-port: eco-1-port
	$(call stage,$(PORT)/eco.stamp,$(PORT)/7_eco_1.odb flow/eco.tcl $(CONFIG) $(PORT_SDC) $(PORT_ECO_SDC),round=2 rounds=2 margin=$(PORT_ECO_LAST_MARGIN),\
	  $(PORT_ECO_ENV) RTR_ECO_SETUP_MARGIN=$(PORT_ECO_LAST_MARGIN) RTR_ROUND=2 RTR_SDC="$(PORT_SDC) $(PORT_ECO_SDC)" $(TIME) -o $(PORT)/logs/eco_2.time \
	  $(OPENROAD) flow/eco.tcl > $(PORT)/logs/eco_2.log 2>&1)
	@grep -h "^eco" $(PORT)/logs/eco_2.log

# drivers one size up where the last route leaves a pin near its slew or capacitance limit, and a diode
# beside each gate that the eco route's antenna repair left failing
antenna-port: eco-port
	$(call stage,$(PORT)/antenna.stamp,$(PORT)/7_eco.odb flow/antenna.tcl $(CONFIG) $(PORT_SDC),,\
	  RTR_LEVEL=rtr_port RTR_OUT=$(PORT) RTR_SDC="$(PORT_SDC)" $(TIME) -o $(PORT)/logs/antenna.time \
	  $(OPENROAD) flow/antenna.tcl > $(PORT)/logs/antenna.log 2>&1)
	@grep "^antenna:" $(PORT)/logs/antenna.log

finish-port: antenna-port
	$(call stage,$(PORT)/finish.stamp,$(PORT)/7_antenna.odb flow/finish.tcl $(CONFIG) $(PORT_SDC),,\
	  RTR_LEVEL=rtr_port RTR_OUT=$(PORT) RTR_SDC="$(PORT_SDC)" $(TIME) -o $(PORT)/logs/finish.time \
	  $(OPENROAD) flow/finish.tcl > $(PORT)/logs/finish.log 2>&1)
	@grep "^final:" $(PORT)/logs/finish.log

gds-port: finish-port
	$(call stage,$(PORT)/gds.stamp,$(PORT)/final.def scripts/stream_gds.py $(KLAYOUT_TECH) $(KLAYOUT_MAP),$(KIT_GDS) $(SRAM_GDS),\
	  $(TIME) -o $(PORT)/logs/gds.time klayout -zz -r scripts/stream_gds.py \
	    -rd in_def=$(PORT)/final.def -rd top=rtr_port -rd out=$(PORT)/final.gds \
	    -rd tech=$(KLAYOUT_TECH) -rd map=$(KLAYOUT_MAP) \
	    -rd lefs=$(STREAM_LEFS) -rd gds=$(STREAM_GDS) > $(PORT)/logs/gds.log 2>&1)
	@grep "^stream:" $(PORT)/logs/gds.log

# hand-off views of the routed partition in $(PORT)/views: LEF, Liberty and SPEF at each corner,
# netlist and SDC; one session per corner, as for the placed abstract
PORT_ROUTED := $(PORT)/views
.PHONY: views-port
views-port: gds-port
	$(call stage,$(PORT)/views.stamp,$(PORT)/final.odb $(PORT)/final.v $(PORT)/final_slow.spef $(PORT)/final_typ.spef \
	    $(PORT)/final_fast.spef flow/abstract.tcl $(CONFIG) $(PORT_SDC),,\
	  for corner in slow typ fast; do \
	    RTR_OUT=$(PORT) RTR_STAGE=final RTR_VIEWS=$(PORT_ROUTED) RTR_SDC="$(PORT_SDC)" RTR_CORNER=$$corner \
	    $(TIME) -o $(PORT)/logs/views_$$corner.time \
	    $(OPENROAD) flow/abstract.tcl > $(PORT)/logs/views_$$corner.log 2>&1 || exit 1; \
	  done)
	@ls $(PORT_ROUTED)

# hand-off views of both levels in $(HANDOFF): GDS (the top's with the partitions merged), LEF, Liberty and
# SPEF at each corner, netlist, and SDC for each mode with the common file that each mode file sources;
# the mode files also source the sign-off command's clock-arrival helper, so the SDC that the views
# session wrote in mode func, with its reference pins resolved, goes along as *_func_written.sdc
HANDOFF := $(BUILD)/views
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift mbist

.PHONY: views
views: views-port views-top
	rm -rf $(HANDOFF)
	for level in rtr_port rtr_top; do \
	  folder=$(HANDOFF)/$$level; \
	  mkdir -p $$folder && \
	  cp $(BUILD)/$$level/final.gds $$folder/$$level.gds && \
	  cp $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$$level.v $$folder/ && \
	  cp $(BUILD)/$$level/views/$$level.sdc $$folder/$${level}_func_written.sdc && \
	  cp constraints/$${level}_common.sdc $$folder/ || exit 1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(BUILD)/$$level/views/$${level}_$$corner.lib $(BUILD)/$$level/views/$${level}_$$corner.spef $$folder/ || exit 1; \
	  done; \
	  for mode in $(HANDOFF_MODES); do \
	    cp constraints/$${level}_$$mode.sdc $$folder/ || exit 1; \
	  done; \
	done
	missing=0; \
	for level in rtr_port rtr_top; do \
	  for name in $$level.gds $$level.lef $$level.v $${level}_common.sdc $${level}_func_written.sdc \
	      $(foreach corner,$(HANDOFF_CORNERS),$${level}_$(corner).lib $${level}_$(corner).spef) \
	      $(foreach mode,$(HANDOFF_MODES),$${level}_$(mode).sdc); do \
	    test -s $(HANDOFF)/$$level/$$name || { echo "views: $$level/$$name missing or empty"; missing=$$((missing + 1)); }; \
	  done; \
	done; \
	test $$missing -eq 0
	grep -q "^MACRO rtr_port" $(HANDOFF)/rtr_port/rtr_port.lef
	grep -q "^MACRO rtr_top" $(HANDOFF)/rtr_top/rtr_top.lef
	for level in rtr_port rtr_top; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    grep -q "library *( *$${level}_$$corner *)" $(HANDOFF)/$$level/$${level}_$$corner.lib && \
	    grep -q "^\*DESIGN \"$$level\"" $(HANDOFF)/$$level/$${level}_$$corner.spef || \
	      { echo "views: $$level at $$corner: wrong library or SPEF design name"; exit 1; }; \
	  done; \
	  grep -q "^module $$level" $(HANDOFF)/$$level/$$level.v || { echo "views: no module $$level in its netlist"; exit 1; }; \
	done
	klayout -b -r scripts/gds_check.py -rd gds=$(HANDOFF)/rtr_port/rtr_port.gds -rd top=rtr_port
	klayout -b -r scripts/gds_check.py -rd gds=$(HANDOFF)/rtr_top/rtr_top.gds -rd top=rtr_top -rd block=rtr_port -rd copies=4
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@ls -l $(HANDOFF)/rtr_port $(HANDOFF)/rtr_top

# top
.PHONY: synth-top floorplan-top pdn-top place-top
synth-top:
	$(call stage,$(TOP)/synth.stamp,$(SYNTH_SCRIPT) $(RTL) $(wildcard design.json),NUM_VC=$(NUM_VC),\
	  RTR_LEVEL=rtr_top RTR_NUM_VC=$(NUM_VC) RTR_OUT=$(TOP) $(TIME) -o $(TOP)/logs/synth.time \
	  yosys -q -c $(SYNTH_SCRIPT) -l $(TOP)/logs/synth.log > /dev/null)

# the top is placed on the partition's placed abstract, or with PORT_VIEWS_FROM=route on its routed
# views, which carry its clock latency; the top's tree and routing always take the routed views
PORT_VIEWS_FROM ?= place
ifeq ($(PORT_VIEWS_FROM),route)
PORT_VIEW_DIR := $(PORT_ROUTED)
PORT_VIEW_TARGET := views-port
else
PORT_VIEW_DIR := $(PORT)
PORT_VIEW_TARGET := abstract-port
endif
PORT_VIEWS := $(addprefix $(PORT_VIEW_DIR)/,rtr_port_top.lef rtr_port_slow.lib rtr_port_typ.lib rtr_port_fast.lib)

floorplan-top: synth-top $(PORT_VIEW_TARGET)
	$(call stage,$(TOP)/floorplan.stamp,$(TOP)/synth.v $(PORT_VIEWS) flow/top_floorplan.tcl $(CONFIG) $(TOP_SDC),,\
	  RTR_OUT=$(TOP) RTR_PORT=$(PORT_VIEW_DIR) RTR_SDC="$(TOP_SDC)" $(TIME) -o $(TOP)/logs/floorplan.time \
	  $(OPENROAD) flow/top_floorplan.tcl > $(TOP)/logs/floorplan.log 2>&1)

pdn-top: floorplan-top
	$(call stage,$(TOP)/pdn.stamp,$(TOP)/2_floorplan.odb $(PORT_VIEWS) flow/pdn.tcl flow/top_pdn.tcl $(CONFIG),,\
	  RTR_LEVEL=rtr_top RTR_OUT=$(TOP) RTR_PORT=$(PORT_VIEW_DIR) $(TIME) -o $(TOP)/logs/pdn.time \
	  $(OPENROAD) flow/pdn.tcl > $(TOP)/logs/pdn.log 2>&1)

place-top: pdn-top
	$(call stage,$(TOP)/place.stamp,$(TOP)/3_pdn.odb $(PORT_VIEWS) flow/place.tcl flow/top_place.tcl $(CONFIG) $(TOP_SDC),,\
	  RTR_LEVEL=rtr_top RTR_OUT=$(TOP) RTR_PORT=$(PORT_VIEW_DIR) RTR_SDC="$(TOP_SDC)" $(TIME) -o $(TOP)/logs/place.time \
	  $(OPENROAD) flow/place.tcl > $(TOP)/logs/place.log 2>&1)
	@grep "^placed:" $(TOP)/logs/place.log

# top from the tree to GDS, on the partition's routed views; its GDS holds the partition's
PORT_ROUTED_VIEWS := $(addprefix $(PORT_ROUTED)/,rtr_port_top.lef rtr_port_slow.lib rtr_port_fast.lib)

.PHONY: cts-top grt-top route-top eco-top antenna-top finish-top gds-top
cts-top: place-top views-port
	$(call stage,$(TOP)/cts.stamp,$(TOP)/4_place.odb $(PORT_ROUTED_VIEWS) $(PORT_ROUTED)/rtr_port_clock_slow.txt $(PORT_VIEWS) flow/top_cts.tcl flow/port_antenna.tcl $(CONFIG) $(TOP_SDC),,\
	  RTR_OUT=$(TOP) RTR_PORT=$(PORT_ROUTED) RTR_PORT_PLACED=$(PORT_VIEW_DIR) RTR_SDC="$(TOP_SDC)" $(TIME) -o $(TOP)/logs/cts.time \
	  $(OPENROAD) flow/top_cts.tcl > $(TOP)/logs/cts.log 2>&1)
	@grep "^clock tree:" $(TOP)/logs/cts.log

grt-top: cts-top
	$(call stage,$(TOP)/grt.stamp,$(TOP)/5_cts.odb $(PORT_ROUTED_VIEWS) flow/top_route.tcl $(CONFIG) $(TOP_SDC),global,\
	  RTR_STEP=global RTR_OUT=$(TOP) RTR_PORT=$(PORT_ROUTED) RTR_SDC="$(TOP_SDC)" $(TIME) -o $(TOP)/logs/grt.time \
	  $(OPENROAD) flow/top_route.tcl > $(TOP)/logs/grt.log 2>&1)
	@grep "^global route:" $(TOP)/logs/grt.log

route-top: grt-top
	$(call stage,$(TOP)/route.stamp,$(TOP)/6_grt.odb $(PORT_ROUTED_VIEWS) flow/top_route.tcl $(CONFIG) $(TOP_SDC),detailed,\
	  RTR_STEP=detailed RTR_OUT=$(TOP) RTR_PORT=$(PORT_ROUTED) RTR_SDC="$(TOP_SDC)" $(TIME) -o $(TOP)/logs/route.time \
	  $(OPENROAD) flow/top_route.tcl > $(TOP)/logs/route.log 2>&1)
	@grep "^detailed route:" $(TOP)/logs/route.log

# The top's repair takes three rounds, and each round after the first routes every net globally before
# its repair (flow/top_eco.tcl). The setup repair's moves, margin and passes are one value, or one for
# each round; empty takes the stage's defaults.
TOP_ECO_ROUNDS := 3
TOP_ECO_SEQUENCE := sizeup,swap,buffer
TOP_ECO_SETUP_MARGIN := 0.1
TOP_ECO_PASSES :=
TOP_ECO_SETTINGS := rounds=$(TOP_ECO_ROUNDS) sequence=$(TOP_ECO_SEQUENCE) margin=$(TOP_ECO_SETUP_MARGIN) passes=$(TOP_ECO_PASSES)

eco-top: route-top
	$(call stage,$(TOP)/eco.stamp,$(TOP)/7_route.odb $(PORT_ROUTED_VIEWS) flow/eco.tcl flow/top_eco.tcl $(CONFIG) $(TOP_SDC),$(TOP_ECO_SETTINGS),\
	  rm -f $(TOP)/logs/eco_*.log $(TOP)/logs/eco_*.time; \
	  for round in $$(seq $(TOP_ECO_ROUNDS)); do \
	    RTR_LEVEL=rtr_top RTR_ROUND=$$round RTR_ROUNDS=$(TOP_ECO_ROUNDS) RTR_OUT=$(TOP) RTR_PORT=$(PORT_ROUTED) RTR_SDC="$(TOP_SDC)" \
	    RTR_ECO_SEQUENCE="$(TOP_ECO_SEQUENCE)" RTR_ECO_SETUP_MARGIN="$(TOP_ECO_SETUP_MARGIN)" RTR_ECO_PASSES="$(TOP_ECO_PASSES)" \
	    $(TIME) -o $(TOP)/logs/eco_$$round.time \
	    $(OPENROAD) flow/eco.tcl > $(TOP)/logs/eco_$$round.log 2>&1 || exit 1; \
	  done)
	@grep -h "^eco" $(TOP)/logs/eco_*.log

antenna-top: eco-top
	$(call stage,$(TOP)/antenna.stamp,$(TOP)/7_eco.odb $(PORT_ROUTED_VIEWS) flow/antenna.tcl $(CONFIG) $(TOP_SDC),,\
	  RTR_LEVEL=rtr_top RTR_OUT=$(TOP) RTR_PORT=$(PORT_ROUTED) RTR_SDC="$(TOP_SDC)" $(TIME) -o $(TOP)/logs/antenna.time \
	  $(OPENROAD) flow/antenna.tcl > $(TOP)/logs/antenna.log 2>&1)
	@grep "^antenna:" $(TOP)/logs/antenna.log

finish-top: antenna-top
	$(call stage,$(TOP)/finish.stamp,$(TOP)/7_antenna.odb $(PORT_ROUTED_VIEWS) flow/finish.tcl $(CONFIG) $(TOP_SDC),,\
	  RTR_LEVEL=rtr_top RTR_OUT=$(TOP) RTR_PORT=$(PORT_ROUTED) RTR_SDC="$(TOP_SDC)" $(TIME) -o $(TOP)/logs/finish.time \
	  $(OPENROAD) flow/finish.tcl > $(TOP)/logs/finish.log 2>&1)
	@grep "^final:" $(TOP)/logs/finish.log

gds-top: finish-top gds-port
	$(call stage,$(TOP)/gds.stamp,$(TOP)/final.def $(PORT)/final.gds $(PORT_ROUTED)/rtr_port.lef scripts/stream_gds.py \
	    $(KLAYOUT_TECH) $(KLAYOUT_MAP),$(KIT_GDS) $(SRAM_GDS),\
	  $(TIME) -o $(TOP)/logs/gds.time klayout -zz -r scripts/stream_gds.py \
	    -rd in_def=$(TOP)/final.def -rd top=rtr_top -rd out=$(TOP)/final.gds \
	    -rd tech=$(KLAYOUT_TECH) -rd map=$(KLAYOUT_MAP) \
	    -rd lefs=$(STREAM_LEFS)$(comma)$(abspath $(PORT_ROUTED))/rtr_port.lef -rd gds=$(STREAM_GDS) \
	    -rd blocks=$(PORT)/final.gds > $(TOP)/logs/gds.log 2>&1)
	@grep "^stream:" $(TOP)/logs/gds.log

# hand-off views of the routed top in $(TOP)/views: LEF, Liberty and SPEF at each corner, netlist and
# SDC; one session per corner
TOP_ROUTED := $(TOP)/views
.PHONY: views-top
views-top: gds-top
	$(call stage,$(TOP)/views.stamp,$(TOP)/final.odb $(TOP)/final.v $(TOP)/final_slow.spef $(TOP)/final_typ.spef \
	    $(TOP)/final_fast.spef $(PORT_ROUTED_VIEWS) $(PORT_ROUTED)/rtr_port_typ.lib flow/top_views.tcl $(CONFIG) $(TOP_SDC),,\
	  for corner in slow typ fast; do \
	    RTR_OUT=$(TOP) RTR_VIEWS=$(TOP_ROUTED) RTR_PORT=$(PORT_ROUTED) RTR_SDC="$(TOP_SDC)" RTR_CORNER=$$corner \
	    $(TIME) -o $(TOP)/logs/views_$$corner.time \
	    $(OPENROAD) flow/top_views.tcl > $(TOP)/logs/views_$$corner.log 2>&1 || exit 1; \
	  done)
	@ls $(TOP_ROUTED)

# the workload's activity from the bench on both synthesized netlists, over the bench's measured window
# (see flow/power_dump.sv and flow/power_dump.vlt)
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
PORT_NETLIST ?= $(PORT)/synth.v
TOP_NETLIST ?= $(TOP)/synth.v
BENCH_JOBS ?= 8
WINDOW_AFTER_UP ?= 1100
WINDOW_CYCLES ?= 2800

.PHONY: activity
activity: synth-port synth-top
	$(call stage,$(BENCH)/activity.stamp,$(PORT_NETLIST) $(TOP_NETLIST) $(BENCH_FILES) design.json flow/power_dump.sv flow/power_dump.vlt scripts/saif_window.py,$(ACTIVITY) $(WINDOW_AFTER_UP) $(WINDOW_CYCLES),\
	  $(MAKE) --no-print-directory bench-activity)

.PHONY: bench-activity
bench-activity:
	mkdir -p $(BENCH)
	printf 'read_liberty -ignore_miss_func %s\nwrite_verilog -noattr %s\n' \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(BENCH)/cells.v > $(BENCH)/cells.ys
	yosys -q $(BENCH)/cells.ys
	printf 'module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);\n  reg enable;\n  always @* if (!CLK) enable = GATE | SCE;\n  assign GCLK = CLK & enable;\nendmodule\n' > $(BENCH)/clock_gate.v
	line=$$(grep -n "^ *rtr_top dut (" tb/rtr_tb.sv | cut -d: -f1) && test -n "$$line" && \
	  { cat flow/power_dump.vlt; echo "tracing_on -file \"tb/rtr_tb.sv\" -lines $$line"; } > $(BENCH)/power_dump.vlt
	verilator --binary --timing --trace-saif --trace-underscore -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style -Irtl -Itb \
	  --top-module power_dump -Mdir $(BENCH)/obj -o power_dump $(BENCH)/power_dump.vlt $(BENCH)/clock_gate.v $(BENCH)/cells.v \
	  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  $(PORT_NETLIST) $(TOP_NETLIST) $(BENCH_FILES) flow/power_dump.sv > $(BENCH)/verilate.log 2>&1
	# the whole run must pass on the netlists; the two cuts then give the window
	$(BENCH)/obj/power_dump +test=workload +period_ns=7.41 > $(BENCH)/workload.log 2>&1 || true
	! grep -q "BENCH FAIL" $(BENCH)/workload.log
	grep -q "^BENCH PASS" $(BENCH)/workload.log
	for cut in start end; do \
	  $(BENCH)/obj/power_dump +test=workload +period_ns=7.41 +saif=$(BENCH)/workload_$$cut.saif +cut=$$cut \
	    +after_up=$(WINDOW_AFTER_UP) +window=$(WINDOW_CYCLES) > $(BENCH)/workload_$$cut.log 2>&1 || exit 1; \
	  grep "^power window: $$cut" $(BENCH)/workload_$$cut.log || exit 1; \
	done
	python3 scripts/saif_window.py $(BENCH)/workload_start.saif $(BENCH)/workload_end.saif $(ACTIVITY)

# the power virus's activity on the final netlists of both levels, built and run apart from the synthesized
# netlists' activity in $(VIRUS); virus-report adds power by level and group over the same window
VIRUS := $(BUILD)/virus
VIRUS_PORT_NETLIST ?= $(PORT)/final.v
VIRUS_TOP_NETLIST ?= $(TOP)/final.v
VIRUS_ACTIVITY := $(VIRUS)/workload.saif
VIRUS_JOBS ?= 4

.PHONY: virus-activity virus-report
virus-activity: finish-port finish-top
	$(call stage,$(VIRUS)/activity.stamp,$(VIRUS_PORT_NETLIST) $(VIRUS_TOP_NETLIST) $(BENCH_FILES) design.json flow/power_dump.sv \
	    flow/power_dump.vlt scripts/saif_window.py,$(WINDOW_AFTER_UP) $(WINDOW_CYCLES),\
	  $(MAKE) --no-print-directory bench-activity BENCH=$(VIRUS) BENCH_JOBS=$(VIRUS_JOBS) ACTIVITY=$(VIRUS_ACTIVITY) \
	    PORT_NETLIST=$(VIRUS_PORT_NETLIST) TOP_NETLIST=$(VIRUS_TOP_NETLIST))
	@grep "^power window:" $(VIRUS)/workload_start.log $(VIRUS)/workload_end.log

# the partition's run runs first, since the top adds the four partitions' figures to its own; each level
# reads its netlist with the typical corner's extracted parasitics
virus-report: virus-activity views-port
	mkdir -p $(VIRUS)/rtr_port $(VIRUS)/rtr_top
	cp $(PORT_ROUTED)/rtr_port.lef $(PORT_ROUTED)/rtr_port_typ.lib $(VIRUS)/rtr_port/
	RTR_LEVEL=rtr_port RTR_OUT=$(VIRUS)/rtr_port RTR_NETLIST=$(VIRUS_PORT_NETLIST) RTR_SPEF=$(PORT)/final_typ.spef \
	  RTR_SDC="$(PORT_SDC)" RTR_ACTIVITY=$(VIRUS_ACTIVITY) RTR_SCOPE=$(ACTIVITY_SCOPE) \
	  $(OPENROAD) -threads $(VIRUS_JOBS) flow/power.tcl > $(VIRUS)/rtr_port/power.log 2>&1
	RTR_LEVEL=rtr_top RTR_OUT=$(VIRUS)/rtr_top RTR_PORT=$(VIRUS)/rtr_port RTR_NETLIST=$(VIRUS_TOP_NETLIST) \
	  RTR_SPEF=$(TOP)/final_typ.spef RTR_SDC="$(TOP_SDC)" RTR_ACTIVITY=$(VIRUS_ACTIVITY) RTR_SCOPE=$(ACTIVITY_SCOPE) \
	  $(OPENROAD) -threads $(VIRUS_JOBS) flow/power.tcl > $(VIRUS)/rtr_top/power.log 2>&1
	python3 scripts/power_virus.py --saif $(VIRUS_ACTIVITY) --scope $(ACTIVITY_SCOPE) --period-ns 7.41 \
	  --logs $(VIRUS)/workload_start.log $(VIRUS)/workload_end.log $(VIRUS)/workload.log \
	  --port $(VIRUS)/rtr_port --top $(VIRUS)/rtr_top | tee $(VIRUS)/report.txt

# power with the workload's activity, from the synthesized netlists unless PORT_NETLIST and TOP_NETLIST
# name others
.PHONY: power ir
power: activity
	$(call stage,$(PORT)/power.stamp,$(PORT_NETLIST) flow/power.tcl $(CONFIG) $(PORT_SDC) $(ACTIVITY),$(ACTIVITY_SCOPE),\
	  RTR_LEVEL=rtr_port RTR_OUT=$(PORT) RTR_NETLIST=$(PORT_NETLIST) RTR_SDC="$(PORT_SDC)" RTR_ACTIVITY=$(ACTIVITY) RTR_SCOPE=$(ACTIVITY_SCOPE) \
	  $(OPENROAD) flow/power.tcl > $(PORT)/logs/power.log 2>&1)
	$(call stage,$(TOP)/power.stamp,$(TOP_NETLIST) $(PORT)/power.txt flow/power.tcl $(CONFIG) $(TOP_SDC) $(ACTIVITY),$(ACTIVITY_SCOPE),\
	  RTR_LEVEL=rtr_top RTR_OUT=$(TOP) RTR_PORT=$(PORT) RTR_NETLIST=$(TOP_NETLIST) RTR_SDC="$(TOP_SDC)" RTR_ACTIVITY=$(ACTIVITY) RTR_SCOPE=$(ACTIVITY_SCOPE) \
	  $(OPENROAD) flow/power.tcl > $(TOP)/logs/power.log 2>&1)
	@cat $(PORT)/power.txt $(TOP)/power.txt $(PORT)/activity.txt $(TOP)/activity.txt

# static drop on the placed levels, or on PORT_DB and TOP_DB: each instance's power in one session, the
# solver in a second one, which runs a headless GUI only to dump the heat maps that the IR maps are drawn from;
# IR_POWER_SCALE multiplies every instance's power and the limit
PORT_DB ?= $(PORT)/4_place.odb
TOP_DB ?= $(TOP)/4_place.odb
IR_POWER_SCALE ?= 1
IR_OPENROAD := env QT_QPA_PLATFORM=offscreen openroad -gui -no_init
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

ir: power place-port place-top
	$(call stage,$(PORT)/ir.stamp,$(PORT_DB) $(PORT)/power.txt flow/ir.tcl $(CONFIG) $(PORT_SDC) $(ACTIVITY) scripts/ir_map.py,$(ACTIVITY_SCOPE) $(IR_POWER_SCALE),\
	  RTR_LEVEL=rtr_port RTR_OUT=$(PORT) RTR_DB=$(PORT_DB) RTR_SDC="$(PORT_SDC)" RTR_ACTIVITY=$(ACTIVITY) RTR_SCOPE=$(ACTIVITY_SCOPE) \
	  RTR_POWER_SCALE=$(IR_POWER_SCALE) $(OPENROAD) flow/ir.tcl > $(PORT)/logs/ir_power.log 2>&1 && \
	  RTR_LEVEL=rtr_port RTR_OUT=$(PORT) RTR_DB=$(PORT_DB) RTR_IR_STEP=solve \
	  $(TIME) -o $(PORT)/logs/ir.time $(IR_OPENROAD) flow/ir.tcl > $(PORT)/logs/ir.log 2>&1 && \
	  $(KLAYOUT_PYTHON) scripts/ir_map.py --features $(PORT)/ir_map.txt --limit-mv 7.2 --tile 10 --width 1600 --title "rtr_port static drop" \
	    --rail VDD $(PORT)/ir_VDD_Metal1.csv $(PORT)/ir_VDD_Metal5.csv --rail VSS $(PORT)/ir_VSS_Metal1.csv $(PORT)/ir_VSS_Metal5.csv \
	    --out $(PORT)/ir_map.png)
	$(call stage,$(TOP)/ir.stamp,$(TOP_DB) $(PORT)/power.txt $(TOP)/power.txt flow/ir.tcl $(CONFIG) $(TOP_SDC) $(ACTIVITY) scripts/ir_map.py,$(ACTIVITY_SCOPE) $(IR_POWER_SCALE),\
	  RTR_LEVEL=rtr_top RTR_OUT=$(TOP) RTR_DB=$(TOP_DB) RTR_PORT=$(PORT) RTR_SDC="$(TOP_SDC)" RTR_ACTIVITY=$(ACTIVITY) RTR_SCOPE=$(ACTIVITY_SCOPE) \
	  RTR_POWER_SCALE=$(IR_POWER_SCALE) $(OPENROAD) flow/ir.tcl > $(TOP)/logs/ir_power.log 2>&1 && \
	  RTR_LEVEL=rtr_top RTR_OUT=$(TOP) RTR_DB=$(TOP_DB) RTR_IR_STEP=solve \
	  $(TIME) -o $(TOP)/logs/ir.time $(IR_OPENROAD) flow/ir.tcl > $(TOP)/logs/ir.log 2>&1 && \
	  $(KLAYOUT_PYTHON) scripts/ir_map.py --features $(TOP)/ir_map.txt --limit-mv 12 --tile 20 --title "rtr_top static drop" \
	    --rail VDD $(TOP)/ir_VDD_Metal1.csv $(TOP)/ir_VDD_TopMetal2.csv --rail VSS $(TOP)/ir_VSS_Metal1.csv $(TOP)/ir_VSS_TopMetal2.csv \
	    --out $(TOP)/ir_map.png)
	@cat $(PORT)/ir.txt $(TOP)/ir.txt

# static drop of both final levels at 1.25 times the power virus's power, the load that the IR limit is
# stated for, in $(IR_VIRUS) apart from make ir's figures; each level's power comes from its final netlist
# with the virus's activity and typical extracted parasitics, as in virus-report, and every map of a level
# is drawn on the same colour scale so that two layouts compare
IR_VIRUS ?= $(BUILD)/ir_virus
IR_VIRUS_SCALE := 1.25
IR_VIRUS_PORT_DB ?= $(PORT)/final.odb
IR_VIRUS_TOP_DB ?= $(TOP)/final.odb
IR_VIRUS_PORT_SPEF ?= $(PORT)/final_typ.spef
IR_VIRUS_TOP_SPEF ?= $(TOP)/final_typ.spef
IR_VIRUS_PORT_VIEWS ?= $(PORT_ROUTED)
IR_VIRUS_PORT_SCALE_MV ?= 5
IR_VIRUS_TOP_SCALE_MV ?= 25
IR_VIRUS_LABEL ?=
IR_VIRUS_PORT_INPUTS := $(IR_VIRUS_PORT_DB) $(VIRUS_PORT_NETLIST) $(IR_VIRUS_PORT_SPEF) \
  $(IR_VIRUS_PORT_VIEWS)/rtr_port.lef $(IR_VIRUS_PORT_VIEWS)/rtr_port_typ.lib $(VIRUS_ACTIVITY)
IR_VIRUS_TOP_INPUTS := $(IR_VIRUS_TOP_DB) $(VIRUS_TOP_NETLIST) $(IR_VIRUS_TOP_SPEF) $(VIRUS_ACTIVITY)

.PHONY: ir-virus
ir-virus: $(IR_VIRUS_PORT_INPUTS) $(IR_VIRUS_TOP_INPUTS)
	$(call stage,$(IR_VIRUS)/rtr_port/ir.stamp,$(IR_VIRUS_PORT_INPUTS) flow/power.tcl flow/ir.tcl $(CONFIG) $(PORT_SDC),$(ACTIVITY_SCOPE) $(IR_VIRUS_SCALE),\
	  cp $(IR_VIRUS_PORT_VIEWS)/rtr_port.lef $(IR_VIRUS_PORT_VIEWS)/rtr_port_typ.lib $(IR_VIRUS)/rtr_port/ && \
	  RTR_LEVEL=rtr_port RTR_OUT=$(IR_VIRUS)/rtr_port RTR_NETLIST=$(VIRUS_PORT_NETLIST) RTR_SPEF=$(IR_VIRUS_PORT_SPEF) \
	    RTR_SDC="$(PORT_SDC)" RTR_ACTIVITY=$(VIRUS_ACTIVITY) RTR_SCOPE=$(ACTIVITY_SCOPE) \
	    $(OPENROAD) -threads 4 flow/power.tcl > $(IR_VIRUS)/rtr_port/logs/power.log 2>&1 && \
	  RTR_LEVEL=rtr_port RTR_OUT=$(IR_VIRUS)/rtr_port RTR_DB=$(IR_VIRUS_PORT_DB) RTR_SPEF=$(IR_VIRUS_PORT_SPEF) \
	    RTR_SDC="$(PORT_SDC)" RTR_ACTIVITY=$(VIRUS_ACTIVITY) RTR_SCOPE=$(ACTIVITY_SCOPE) RTR_POWER_SCALE=$(IR_VIRUS_SCALE) \
	    $(OPENROAD) -threads 4 flow/ir.tcl > $(IR_VIRUS)/rtr_port/logs/ir_power.log 2>&1 && \
	  RTR_LEVEL=rtr_port RTR_OUT=$(IR_VIRUS)/rtr_port RTR_DB=$(IR_VIRUS_PORT_DB) RTR_IR_STEP=solve \
	    $(TIME) -o $(IR_VIRUS)/rtr_port/logs/ir.time $(IR_OPENROAD) -threads 4 flow/ir.tcl > $(IR_VIRUS)/rtr_port/logs/ir.log 2>&1)
	$(call stage,$(IR_VIRUS)/rtr_top/ir.stamp,$(IR_VIRUS_TOP_INPUTS) $(IR_VIRUS)/rtr_port/power.txt $(IR_VIRUS)/rtr_port/rtr_port_typ.lib flow/power.tcl flow/ir.tcl $(CONFIG) $(TOP_SDC),$(ACTIVITY_SCOPE) $(IR_VIRUS_SCALE),\
	  RTR_LEVEL=rtr_top RTR_OUT=$(IR_VIRUS)/rtr_top RTR_PORT=$(IR_VIRUS)/rtr_port RTR_NETLIST=$(VIRUS_TOP_NETLIST) RTR_SPEF=$(IR_VIRUS_TOP_SPEF) \
	    RTR_SDC="$(TOP_SDC)" RTR_ACTIVITY=$(VIRUS_ACTIVITY) RTR_SCOPE=$(ACTIVITY_SCOPE) \
	    $(OPENROAD) -threads 4 flow/power.tcl > $(IR_VIRUS)/rtr_top/logs/power.log 2>&1 && \
	  RTR_LEVEL=rtr_top RTR_OUT=$(IR_VIRUS)/rtr_top RTR_DB=$(IR_VIRUS_TOP_DB) RTR_PORT=$(IR_VIRUS)/rtr_port RTR_SPEF=$(IR_VIRUS_TOP_SPEF) \
	    RTR_SDC="$(TOP_SDC)" RTR_ACTIVITY=$(VIRUS_ACTIVITY) RTR_SCOPE=$(ACTIVITY_SCOPE) RTR_POWER_SCALE=$(IR_VIRUS_SCALE) \
	    $(OPENROAD) -threads 4 flow/ir.tcl > $(IR_VIRUS)/rtr_top/logs/ir_power.log 2>&1 && \
	  RTR_LEVEL=rtr_top RTR_OUT=$(IR_VIRUS)/rtr_top RTR_DB=$(IR_VIRUS_TOP_DB) RTR_IR_STEP=solve \
	    $(TIME) -o $(IR_VIRUS)/rtr_top/logs/ir.time $(IR_OPENROAD) -threads 4 flow/ir.tcl > $(IR_VIRUS)/rtr_top/logs/ir.log 2>&1)
	$(KLAYOUT_PYTHON) scripts/ir_map.py --features $(IR_VIRUS)/rtr_port/ir_map.txt --limit-mv 7.2 \
	  --scale-mv $(IR_VIRUS_PORT_SCALE_MV) --tile 10 --width 1600 --title "rtr_port static drop$(IR_VIRUS_LABEL)" \
	  --rail VDD $(IR_VIRUS)/rtr_port/ir_VDD_Metal1.csv $(IR_VIRUS)/rtr_port/ir_VDD_Metal5.csv \
	  --rail VSS $(IR_VIRUS)/rtr_port/ir_VSS_Metal1.csv $(IR_VIRUS)/rtr_port/ir_VSS_Metal5.csv --out $(IR_VIRUS)/rtr_port/ir_map.png
	$(KLAYOUT_PYTHON) scripts/ir_map.py --features $(IR_VIRUS)/rtr_top/ir_map.txt --limit-mv 12 \
	  --scale-mv $(IR_VIRUS_TOP_SCALE_MV) --tile 20 --title "rtr_top static drop$(IR_VIRUS_LABEL)" \
	  --rail VDD $(IR_VIRUS)/rtr_top/ir_VDD_Metal1.csv $(IR_VIRUS)/rtr_top/ir_VDD_TopMetal2.csv \
	  --rail VSS $(IR_VIRUS)/rtr_top/ir_VSS_Metal1.csv $(IR_VIRUS)/rtr_top/ir_VSS_TopMetal2.csv --out $(IR_VIRUS)/rtr_top/ir_map.png
	@cat $(IR_VIRUS)/rtr_port/ir.txt $(IR_VIRUS)/rtr_top/ir.txt

# every supply net one piece from its pins or taps to every cell, SRAM and partition, and VDD apart from VSS
GRID_PORT_DB ?= $(PORT)/4_place.odb
GRID_TOP_DB ?= $(TOP)/4_place.odb

.PHONY: check-grid
check-grid: place-port place-top
	RTR_LEVEL=rtr_port RTR_DB=$(GRID_PORT_DB) RTR_REPORTS=$(PORT)/grid \
	  $(OPENROAD) scripts/check_grid.tcl 2>&1 | tee $(PORT)/logs/check_grid.log
	RTR_LEVEL=rtr_top RTR_DB=$(GRID_TOP_DB) RTR_PORT=$(PORT) RTR_REPORTS=$(TOP)/grid \
	  $(OPENROAD) scripts/check_grid.tcl 2>&1 | tee $(TOP)/logs/check_grid.log

# checks
.PHONY: check ci-flow model
check: place-port floorplan-top
	RTR_OUT=$(PORT) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(PORT)/logs/check.log
	RTR_LEVEL=rtr_top RTR_OUT=$(TOP) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/logs/check.log

ci-flow: place-port check

model:
	$(MAKE) -C model

# flat timing of both levels, clock insertion through the hierarchy and clock-path slew, on the flow's
# final netlists and parasitics, or on sign-off runs' (TOP_SIGNOFF and PORT_SIGNOFF: their --out folders);
# {corner}, {kit_corner} and {mode} in a path stand for each corner and mode
FLAT := $(BUILD)/flat
FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_PORT_NETLIST ?= $(PORT)/final.v
FLAT_TOP_SPEF ?= $(TOP)/final_{corner}.spef
FLAT_PORT_SPEF ?= $(PORT)/final_{corner}.spef
ifdef TOP_SIGNOFF
FLAT_TOP_NETLIST := $(TOP_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF := $(TOP_SIGNOFF)/parasitics/{kit_corner}.spef
endif
ifdef PORT_SIGNOFF
FLAT_PORT_NETLIST := $(PORT_SIGNOFF)/layout/final.v
FLAT_PORT_SPEF := $(PORT_SIGNOFF)/parasitics/{kit_corner}.spef
endif
FLAT_SDC ?= constraints/rtr_top_{mode}.sdc
FLAT_PARASITICS ?= extracted
FLAT_CLOCKS ?= propagated
FLAT_MODES ?= func shift mbist
FLAT_CORNERS ?= slow typ fast
FLAT_JOBS ?= 2
FLAT_TIMEOUT ?= 1800
CLOCK_INSERTION_LIMIT ?= 5.1
FLAT_ENV = RTR_TOP_NETLIST=$(FLAT_TOP_NETLIST) RTR_PORT_NETLIST=$(FLAT_PORT_NETLIST) \
  RTR_TOP_SPEF='$(FLAT_TOP_SPEF)' RTR_PORT_SPEF='$(FLAT_PORT_SPEF)' RTR_SDC='$(FLAT_SDC)' \
  RTR_PARASITICS=$(FLAT_PARASITICS) RTR_JOBS=$(FLAT_JOBS) RTR_TIMEOUT=$(FLAT_TIMEOUT)

.PHONY: flat-timing clock-tree clock-slew flat-views
flat-timing:
	$(FLAT_ENV) RTR_CLOCKS=$(FLAT_CLOCKS) RTR_MODES="$(FLAT_MODES)" RTR_CORNERS="$(FLAT_CORNERS)" \
	  scripts/flat_run.sh scripts/flat_timing.tcl $(FLAT)/timing flat_timing

# the budget of each level is the plan's; only the limit through the hierarchy fails the check
clock-tree:
	$(FLAT_ENV) RTR_CLOCKS=propagated RTR_MODES=func RTR_CORNERS=slow RTR_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	  RTR_TOP_PLAN=2.0 RTR_PORT_PLAN=3.0 scripts/flat_run.sh scripts/clock_tree.tcl $(FLAT)/clock_tree clock_tree

clock-slew:
	$(FLAT_ENV) RTR_CLOCKS=propagated RTR_MODES="$(FLAT_MODES)" RTR_CORNERS="$(FLAT_CORNERS)" \
	  scripts/flat_run.sh scripts/clock_slew.tcl $(FLAT)/clock_slew clock_slew

# netlists and placement-estimated SPEF from unrouted databases, for trying the checks before routing
# (FLAT_PARASITICS=estimated)
FLAT_TOP_DB ?= $(TOP)/5_cts.odb
FLAT_PORT_DB ?= $(PORT)/5_cts.odb
flat-views:
	mkdir -p $(FLAT)/views
	for level in rtr_top rtr_port; do \
	  database=$$( [ $$level = rtr_top ] && echo $(FLAT_TOP_DB) || echo $(FLAT_PORT_DB) ); \
	  RTR_DB=$$database RTR_NETLIST=$(FLAT)/views/$$level.v RTR_SPEF=$(FLAT)/views/$$level.spef \
	    $(OPENROAD) scripts/flat_views.tcl > $(FLAT)/views/$$level.log 2>&1 || exit 1; \
	  grep "^views:" $(FLAT)/views/$$level.log; \
	done

# gate-level simulations in Icarus on the final netlists, or on others given: scan shift through every
# chain of the partition alone and of the top with the partitions (each netlist's scan_chains.txt beside
# it), control outputs known after reset, and the memory BIST through APB. SCAN_ARGS, RESET_ARGS and
# MBIST_ARGS add a fault that the check must catch (--cut 2, --break-reset rtr_port/bist_done, --break-sram 5,
# --break-busy)
GATE := $(BUILD)/gate
GATE_TOP_NETLIST ?= $(TOP)/final.v
GATE_PORT_NETLIST ?= $(PORT)/final.v
NETLIST_SIM := python3 scripts/netlist_sim.py

.PHONY: scan-sim reset-sim mbist-sim
scan-sim:
	mkdir -p $(GATE)
	$(NETLIST_SIM) scan --top rtr_port --out $(GATE)/scan_port $(SCAN_ARGS) $(GATE_PORT_NETLIST) \
	  | tee $(GATE)/scan_port.txt
	$(NETLIST_SIM) scan --top rtr_top --out $(GATE)/scan_top $(SCAN_ARGS) $(GATE_PORT_NETLIST) $(GATE_TOP_NETLIST) \
	  | tee $(GATE)/scan_top.txt

reset-sim:
	mkdir -p $(GATE)
	$(NETLIST_SIM) reset --top rtr_port --out $(GATE)/reset_port $(RESET_ARGS) $(GATE_PORT_NETLIST) \
	  | tee $(GATE)/reset_port.txt
	$(NETLIST_SIM) reset --top rtr_top --out $(GATE)/reset_top $(RESET_ARGS) $(GATE_PORT_NETLIST) $(GATE_TOP_NETLIST) \
	  | tee $(GATE)/reset_top.txt

# the second bench starts the BIST on an enabled and on a busy port, which must be refused
mbist-sim:
	mkdir -p $(GATE)
	$(NETLIST_SIM) mbist --top rtr_top --out $(GATE)/mbist $(MBIST_ARGS) $(GATE_PORT_NETLIST) $(GATE_TOP_NETLIST) \
	  | tee $(GATE)/mbist.txt
	$(NETLIST_SIM) mbist --top rtr_top --out $(GATE)/mbist_refusal --bench tests/cases/mbist_refusal_tb.v $(MBIST_ARGS) \
	  $(GATE_PORT_NETLIST) $(GATE_TOP_NETLIST) | tee $(GATE)/mbist_refusal.txt

# sign-off from a clean build: both levels to GDS, the sign-off command on the partition while the top is
# built, then on the top (whose levels check reads the partition's run in build/signoff) while the
# project's own checks of the final databases and netlists run beside it, then flat timing and the clock
# checks, which read the top's sign-off run; every step runs, and the target fails if any of them failed;
# the sign-off runs record their figures in runs/signoff.csv unless SIGNOFF_RECORD is emptied
SIGNOFF_JOBS ?= 6
SIGNOFF_RECORD ?= --record
SIGNOFF_OUT := build/signoff
SIGNOFF_LOG := $(BUILD)/signoff.log

.PHONY: signoff
signoff: views-port
	@test "$(BUILD)" = build || { echo "make signoff runs on build/, which the sign-off configurations name"; exit 1; }
	@rm -f $(SIGNOFF_LOG) $(BUILD)/signoff_port.log $(BUILD)/signoff_port.status $(BUILD)/signoff_checks.log \
	  $(BUILD)/signoff_checks.failed
	@failed=0; \
	run() { echo "== $$*" | tee -a $(SIGNOFF_LOG); if "$$@" 2>&1 | tee -a $(SIGNOFF_LOG); then :; else failed=$$((failed + 1)); echo "== failed: $$*" | tee -a $(SIGNOFF_LOG); fi; }; \
	port_signoff="signoff run signoff/rtr_port.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/rtr_port"; \
	{ $$port_signoff > $(BUILD)/signoff_port.log 2>&1; echo $$? > $(BUILD)/signoff_port.status; } & \
	run $(MAKE) --no-print-directory views-top; \
	top_built=$$((failed == 0)); \
	wait; \
	echo "== $$port_signoff" | tee -a $(SIGNOFF_LOG); \
	tee -a $(SIGNOFF_LOG) < $(BUILD)/signoff_port.log; \
	if [ "$$(cat $(BUILD)/signoff_port.status)" != 0 ]; then failed=$$((failed + 1)); echo "== failed: $$port_signoff" | tee -a $(SIGNOFF_LOG); fi; \
	if [ $$top_built = 0 ]; then \
	  echo "== skipped: the top's sign-off and every check on the final databases, since the top was not built" | tee -a $(SIGNOFF_LOG); \
	  grep -E "^(SIGNOFF|== failed|== skipped)" $(SIGNOFF_LOG); \
	  echo "signoff: $$failed steps failed"; \
	  exit 1; \
	fi; \
	checks() { \
	  check_failed=0; \
	  for target in scan-sim reset-sim mbist-sim \
	      "ir PORT_DB=$(PORT)/final.odb TOP_DB=$(TOP)/final.odb PORT_NETLIST=$(PORT)/final.v TOP_NETLIST=$(TOP)/final.v" \
	      "check-grid GRID_PORT_DB=$(PORT)/final.odb GRID_TOP_DB=$(TOP)/final.odb" check views virus-report antenna-gds; do \
	    echo "== $(MAKE) --no-print-directory $$target"; \
	    if ! $(MAKE) --no-print-directory $$target 2>&1; then \
	      check_failed=$$((check_failed + 1)); echo "== failed: $(MAKE) --no-print-directory $$target"; \
	    fi; \
	  done; \
	  echo $$check_failed > $(BUILD)/signoff_checks.failed; \
	}; \
	checks > $(BUILD)/signoff_checks.log 2>&1 & \
	run signoff run signoff/rtr_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/rtr_top; \
	run $(MAKE) --no-print-directory flat-timing TOP_SIGNOFF=$(SIGNOFF_OUT)/rtr_top PORT_SIGNOFF=$(SIGNOFF_OUT)/rtr_port; \
	run $(MAKE) --no-print-directory clock-tree TOP_SIGNOFF=$(SIGNOFF_OUT)/rtr_top PORT_SIGNOFF=$(SIGNOFF_OUT)/rtr_port; \
	run $(MAKE) --no-print-directory clock-slew TOP_SIGNOFF=$(SIGNOFF_OUT)/rtr_top PORT_SIGNOFF=$(SIGNOFF_OUT)/rtr_port; \
	wait; \
	tee -a $(SIGNOFF_LOG) < $(BUILD)/signoff_checks.log; \
	if [ ! -s $(BUILD)/signoff_checks.failed ]; then \
	  failed=$$((failed + 1)); echo "== failed: the database checks gave no count" | tee -a $(SIGNOFF_LOG); \
	else \
	  failed=$$((failed + $$(cat $(BUILD)/signoff_checks.failed))); \
	fi; \
	grep -E "^(SIGNOFF|== failed)" $(SIGNOFF_LOG); \
	echo "signoff: $$failed steps failed"; \
	test $$failed -eq 0

.PHONY: clean-port clean-top
clean-port:
	rm -rf $(PORT)

clean-top:
	rm -rf $(TOP)

# the checks of every landing
.PHONY: ci
ci:
	scripts/ci.sh

# antennas in the GDS of both levels, with the metal and gates inside the SRAMs and the partitions, by
# the kit's antenna deck made stricter at run time: a diode or a driver counts for a layer only when the
# metal up to that layer joins it to the gate; scripts/antenna_gds.py judges the reports. Each level's
# deck run is a stage of its own, and both run side by side.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
# (klayout reads a relative report path from the layout's folder, so the paths are absolute)
ANTENNA_GDS := $(abspath $(BUILD))/antenna_gds
ANTENNA_THREADS ?= 4
define strict_antenna_deck
	mkdir -p $(1)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(1)/strict.drc
	test "$$(grep -c '"d" => diode, var =>' $(1)/strict.drc) $$(grep -c 'area(d) > 0.16 ? 0 : area(#{var})' $(1)/strict.drc) \
	  $$(grep -c "put('has_diode', 0)" $(1)/strict.drc) $$(grep -c "^script_dir = '" $(1)/strict.drc)" = "1 1 1 1" || \
	  { echo "antenna-gds: the kit's deck did not take each change once"; exit 1; }
endef
antenna_deck_run = klayout -b -r $(ANTENNA_GDS)/strict.drc -rd input=$(1) -rd topcell=$(2) -rd report=$(3) -rd threads=$(ANTENNA_THREADS)

.PHONY: antenna-gds antenna-gds-case
antenna-gds: gds-port gds-top
	$(call strict_antenna_deck,$(ANTENNA_GDS))
	for level in rtr_port rtr_top; do \
	  gds=$(abspath $(BUILD))/$$level/final.gds; \
	  key=$$({ cat $$gds $(ANTENNA_GDS)/strict.drc; echo $(ANTENNA_THREADS); } | sha256sum | cut -c1-32); \
	  if [ -f $(ANTENNA_GDS)/$$level.stamp ] && [ "$$(cat $(ANTENNA_GDS)/$$level.stamp)" = "$$key" ]; then \
	    echo "antenna-gds: $$level inputs unchanged"; \
	  else \
	    rm -f $(ANTENNA_GDS)/$$level.stamp; \
	    { $(TIME) -o $(ANTENNA_GDS)/$$level.time $(call antenna_deck_run,$$gds,$$level,$(ANTENNA_GDS)/$$level.lyrdb) \
	        > $(ANTENNA_GDS)/$$level.log 2>&1 && echo $$key > $(ANTENNA_GDS)/$$level.stamp; } & \
	  fi; \
	done; \
	wait
	test -f $(ANTENNA_GDS)/rtr_port.stamp && test -f $(ANTENNA_GDS)/rtr_top.stamp || \
	  { echo "antenna-gds: a deck run failed (see $(ANTENNA_GDS)/*.log)"; exit 1; }
	python3 scripts/antenna_gds.py --locations $(ANTENNA_GDS)/failing.txt \
	  $(ANTENNA_GDS)/rtr_port.lyrdb $(ANTENNA_GDS)/rtr_top.lyrdb | tee $(ANTENNA_GDS)/report.txt

# the check on two small layouts of its own: one gate over 220 and one under it must fail, the second alone
# must pass
ANTENNA_CASE := $(ANTENNA_GDS)/case
antenna-gds-case:
	$(call strict_antenna_deck,$(ANTENNA_GDS))
	mkdir -p $(ANTENNA_CASE)
	klayout -b -r scripts/antenna_case.py -rd out=$(ANTENNA_CASE)
	for name in fail pass; do \
	  $(call antenna_deck_run,$(ANTENNA_CASE)/$$name.gds,case,$(ANTENNA_CASE)/$$name.lyrdb) > $(ANTENNA_CASE)/$$name.log 2>&1 || exit 1; \
	done
	if python3 scripts/antenna_gds.py $(ANTENNA_CASE)/fail.lyrdb > $(ANTENNA_CASE)/fail.txt; then \
	  echo "antenna-gds-case: the check passed a gate at 238.8"; exit 1; fi
	cat $(ANTENNA_CASE)/fail.txt
	grep -q "FAILS: gate at (0.515, 0.500) in case: over from Metal3 (238.8 against 200)" $(ANTENNA_CASE)/fail.txt
	grep -q "stands: gate at (50.515, 0.500) in case: over from Metal3 (215.8 against 200)" $(ANTENNA_CASE)/fail.txt
	python3 scripts/antenna_gds.py $(ANTENNA_CASE)/pass.lyrdb

# pictures of the placed levels for runs/ (make pictures, then copy build/pictures/*.png)
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
PICTURES := $(BUILD)/pictures

.PHONY: pictures
pictures: place-port place-top
	mkdir -p $(PICTURES)
	for level in rtr_port rtr_top; do \
	  echo "read_db $(BUILD)/$$level/4_place.odb" > $(PICTURES)/$$level.tcl; \
	  echo "write_def $(PICTURES)/$$level.def" >> $(PICTURES)/$$level.tcl; \
	  $(OPENROAD) $(PICTURES)/$$level.tcl > $(PICTURES)/$$level.log 2>&1 || exit 1; \
	  klayout -zz -r scripts/layout_png.py -rd def=$(PICTURES)/$$level.def -rd out=$(PICTURES)/$$level.png -rd width=900 \
	    -rd lefs=$(KIT_LEF)/sg13g2_tech.lef,$(KIT_LEF)/sg13g2_stdcell.lef,$(SRAM_LEF),$(abspath $(PORT))/rtr_port.lef || exit 1; \
	done
