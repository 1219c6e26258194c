# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_THREADS ?= 4

define SYNTH_RECIPE
	@mkdir -p $(SYNTH_DIR)/reports
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=$(DESIGN) SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_REPORTS=$(SYNTH_DIR)/reports SYNTH_NETLIST=$@ \
	  $(GATESYN) --run-record $(SYNTH_DIR)/run-record.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { grep -h "Error\|Warning" $(SYNTH_DIR)/synth.log | tail -20; exit 1; }
	@grep -h "FLOW-04[012]" $(SYNTH_DIR)/synth.log || true
endef

# LAYOUT
LAYPNR ?= laypnr

# name, script, log folder (the flow's by default); threads and effort are
# pinned so that reruns repeat
STAGE_LOG = $(or $(3),$(FLOW_DIR)/logs)/$(1).log
STAGE_RUN = $(LAYPNR) -no_init -no_splash -threads $(FLOW_THREADS) -effort normal \
	-log $(STAGE_LOG) -exit $(2) > /dev/null || { tail -25 $(STAGE_LOG); exit 1; }

# Per-net layer range of a metal-only ECO's routes
ECO_LAYER_HOOK := tools/eco_layers.tcl
export ECO_LAYER_HOOK

# EQUIVALENCE
EQCHECK ?= eqcheck
EQUIV_WALL_SECONDS ?= 3000

# The checker refuses paths through the build link and inputs in its working
# folder, so it runs in the real folder with its inputs one level down, under
# the layout's own folder.
EQUIV_DIR = $(shell mkdir -p $(FLOW_DIR) && readlink -f $(FLOW_DIR))/equiv
EQUIV_NETLIST ?= $(FLOW_DIR)/scan_stitch.v

define EQUIV_RECIPE
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	$(GATESYN) ref --top $(DESIGN) -G WINDOW_WIDTH=$(WINDOW_WIDTH) \
	  --lib $(STDCELL_SLOW_LIB) --lib $(SRAM_SLOW_LIB) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/inputs/findings.txt -o $(EQUIV_DIR)/inputs/reference.v $(RTL_SOURCES)
	tclsh tools/drop_port.tcl $(EQUIV_NETLIST) scan_out $(EQUIV_DIR)/inputs/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: ['$(STDCELL_SLOW_LIB)', '$(SRAM_SLOW_LIB)']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [pix_clk, cfg_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['inputs/stages']" \
	  "threads: $(FLOW_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_SECONDS)" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml
endef

# PICTURES, GDS AND CLOCK SKEW IN THE OPEN TOOLS
# The layout's database cannot be read by OpenROAD, so the pictures and the
# skew check read the DEF (and SPEF) there; KLayout writes and reads the GDS.
OPENROAD ?= openroad
KLAYOUT ?= klayout

# script; the settings come from the environment
PICTURE_RUN = $(OPENROAD) -no_init -no_splash -exit $(1)
# script, in a session with the viewer, since select needs it
VIEWER_PICTURE_RUN = $(OPENROAD) -gui -no_init -no_splash $(1)
# script, one thread
SKEW_RUN = $(OPENROAD) -no_init -no_splash -threads 1 -exit $(1)

# technology, DEF, LEF files, cell GDS files, output
GDS_WRITE = $(KLAYOUT) -zz -r flow/gds.py -rd tech=$(1) -rd design=$(2) \
	  -rd lefs="$(3)" -rd cells="$(4)" -rd output=$(5)
# layer map, GDS, top cell, report
GDS_LAYER_CHECK = $(KLAYOUT) -zz -r flow/handoff_gds.py -rd layers=$(1) -rd design=$(2) \
	  -rd top=$(3) -rd report=$(4)

# HAND-OFF READ-BACK
# The abstract, then each timing view in a dummy top and the netlist with its
# SPEF under every hand-off SDC of its corner, one session each. The dummy top
# comes from runs/handoff_readback/dummy_top.py.
READBACK_THREADS ?= 4
READBACK_SCRIPTS ?= runs/handoff_readback_1_1
READBACK_PORT_SLACK ?= runs/handoff_readback_1_1/port_slack.tcl
READBACK_HANDOFF ?= build/handoff
READBACK_OUT ?= build/readback/1.1
READBACK_TOP ?= build/readback/chip.v
READBACK_RUN = $(LAYPNR) -no_init -no_splash -threads $(READBACK_THREADS) -log $(1) -exit $(2) > /dev/null \
	|| { tail -25 $(1); exit 1; }

.PHONY: handoff-readback
handoff-readback:
	@test -f $(READBACK_TOP) || { echo "handoff-readback: $(READBACK_TOP) is missing"; exit 1; }
	@mkdir -p $(READBACK_OUT)/logs
	HANDOFF_DIR=$(READBACK_HANDOFF) $(call READBACK_RUN,$(READBACK_OUT)/logs/lef.log,$(READBACK_SCRIPTS)/lef_read.tcl)
	for corner in slow fast; do \
	  for derates in 1 0; do \
	    HANDOFF_DIR=$(READBACK_HANDOFF) READBACK_VIEW=liberty READBACK_CORNER=$$corner READBACK_DERATES=$$derates \
	      READBACK_SDC=$(READBACK_HANDOFF)/$(DESIGN)_func_$$corner.sdc READBACK_TOP=$(READBACK_TOP) \
	      READBACK_TABLE=$(READBACK_OUT)/view_derates$${derates}_$$corner.txt \
	      $(call READBACK_RUN,$(READBACK_OUT)/logs/view_derates$${derates}_$$corner.log,$(READBACK_PORT_SLACK)); \
	  done; \
	  for mode in func shift; do \
	    HANDOFF_DIR=$(READBACK_HANDOFF) READBACK_VIEW=netlist READBACK_CORNER=$$corner \
	      READBACK_SDC=$(READBACK_HANDOFF)/$(DESIGN)_$${mode}_$$corner.sdc \
	      READBACK_TABLE=$(READBACK_OUT)/netlist_$${mode}_$$corner.txt \
	      $(call READBACK_RUN,$(READBACK_OUT)/logs/netlist_$${mode}_$$corner.log,$(READBACK_PORT_SLACK)); \
	  done; \
	done
