# Synthesis and equivalence rules, included by the top-level Makefile and run from the project root

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

LANES ?= 32
SYNTH_DIR ?= $(BUILD)/synth$(if $(filter-out 32,$(LANES)),/lanes$(LANES))
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SYNTH_INPUTS = $(DESIGN_JSON) tools/synth.tcl constraints/func.sdc constraints/common.sdc $(RTL_FILES)

.PHONY: synth synth-inputs eqcheck equivalence


synth: $(SYNTH_DIR)/conchos_pcd.v

# Content stamp
# Rewritten only when a hash of the inputs, the lane count or the tool version changes, so that a
# checkout or a touch alone never starts a synthesis.
$(SYNTH_DIR)/inputs.sha256: synth-inputs
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS) && echo "LANES=$(LANES) SAMPLE_PERIOD=$(SAMPLE_PERIOD) SYNTH_VT=$(SYNTH_VT)" \
	  && $(GATESYN) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/conchos_pcd.v: $(SYNTH_DIR)/inputs.sha256
	rm -f $@
	SYNTH_VT="$(SYNTH_VT)" $(GATESYN) tools/synth.tcl $(LANES) $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	awk '$$3 ~ /_ASAP7_75t_|^fakeram/ { all += $$1; if ($$3 ~ /^(BUF|TIE)/) extra += $$1 } \
	  END { print "cells", all; print "cells without buffers and ties", all - extra }' \
	  $(SYNTH_DIR)/cells.txt > $(SYNTH_DIR)/counts.txt
	cat $(SYNTH_DIR)/counts.txt
	grep -E '^(area|worst slack)' $(SYNTH_DIR)/results.txt

# Equivalence
# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the real
# folder behind build/eq with its inputs copied one level below. The RTL ties scan_out low until the
# chains are stitched, so that port comes off the reference and off a copy of the netlist.
EQ_NETLIST ?= $(PLACE_DIR)/conchos_pcd.v
EQ_DIR ?= $(BUILD)/eq
EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
          $(foreach macro,$(SRAM_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

eqcheck: $(EQ_NETLIST) $(SYNTH_DIR)/conchos_pcd.v
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top conchos_pcd $(addprefix --lib ,$(EQ_LIBS)) -G LANES=$(LANES) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	perl -0pe 's{(module\s+conchos_pcd\s*\()(.*?)(\)\s*;)}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . $$3}se; \
	  s{\boutput\s+(\[15:0\]\s*)?scan_out\s*;}{wire $$1scan_out;}' $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v
	! grep -qE '\boutput\b.*\bscan_out\b' $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'conchos_pcd'"; \
	  echo "verilog_design2_top: 'conchos_pcd'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(EQ_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_smp, clk_reg, scan_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, no proof"; exit 1; fi

# The name that the rest of the project uses
equivalence: eqcheck
