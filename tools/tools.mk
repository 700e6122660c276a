# TOOLS
SYNTHESIS_EXE = gatesyn
LAYOUT_EXE = $(shell command -v laypnr)
SIMULATOR_EXE = poppy
EQUIVALENCE_EXE = eqcheck

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# LAYOUT
# The flow runs every OpenROAD step in the layout tool, which takes the same
# command line and scripts. The top's ECO sources the layout tool's own
# repair settings from LAYOUT_REPAIR_SETTINGS.
LAYOUT_FLOW_ARGS = OPENROAD_EXE=$(LAYOUT_EXE) LAYOUT_REPAIR_SETTINGS=$(abspath $(TOOLS_DIR))/repair_price.tcl
LAYOUT_SHELL = $(LAYOUT_EXE) -no_init -no_splash -threads $(THREADS) -exit

# SYNTHESIS
# $(1): folder of the results, which also gets the log. The flow's variables
# come from the environment file $(2).
define run-synthesis
	mkdir -p $(1)
	. $(2) && $(SYNTHESIS_EXE) $(abspath $(TOOLS_DIR))/synth.tcl $(1) $(THREADS) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
endef

# Cells and area of the netlist, from the log.
define synthesis-summary
	grep -m 5 -E '^(cells|registers|area|worst slack|total negative slack) ' $(1)/synth.log || { echo "no summary in $(1)/synth.log"; exit 1; }
endef

# SIMULATION
# Options that keep a simulation on one thread, for checks that run beside
# other jobs.
SIMULATION_ONE_THREAD = --threads 1 --build-threads 1

# $(1): top module, $(2): file list, $(3): plusargs, $(4): log.
define run-simulation
	$(SIMULATOR_EXE) sim -f $(2) --top $(1) $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# EQUIVALENCE
# $(1): folder of the check, $(2): environment file, $(3): netlist to prove,
# $(4): the synthesis stages that guide the proof. The check runs in the real
# folder with its inputs one level below. The scan outputs are taken off the
# reference and off a copy of the netlist, and the scan enable is held low.
EQUIVALENCE_WALL_S = 1800

define run-equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp -r $(4) $(1)/in/stages
	. $(2) && $(SYNTHESIS_EXE) ref --top $$DESIGN_NAME $$(for lib in $$SLOW_LIB_FILES; do echo --lib $$lib; done) \
	  $(foreach port,$(LEVEL_SCAN_OUTPUTS),--remove-port $(port)) -o $(1)/in/reference.v \
	  --findings $(1)/reference.findings $$VERILOG_FILES > $(1)/reference.log 2>&1 || { tail $(1)/reference.log; exit 1; }
	sed -E $(foreach port,$(LEVEL_SCAN_OUTPUTS),-e '/^ *$(port),$$/d' -e 's/^ *output (\[[0-9]+:0\] )?$(port);/ wire \1$(port);/') \
	  $(3) > $(1)/in/netlist.v
	. $(2) && { \
	  echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$$DESIGN_NAME'"; \
	  echo "verilog_design2_top: '$$DESIGN_NAME'"; \
	  echo "liberty_files: [$$(echo $$SLOW_LIB_FILES | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(LEVEL_CLOCKS))]"; \
	  $(if $(word 2,$(LEVEL_CLOCKS)),echo "control_rule: off";) \
	  echo "constants: {$(LEVEL_SCAN_ENABLE): 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
	  echo "report_json: report.json"; \
	} > $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE_EXE) --config job.yaml > equivalence.log 2>&1; status=$$?; tail -5 equivalence.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: not proved, exit $$status"; exit 1; fi
endef

# A netlist of Yosys's gate cells against the RTL of one module, with the
# registers paired one to one, so that a pass is the strict claim. The whole
# check is one command in a subshell, so that expect-failure can wrap it.
# $(1): folder of the check, $(2): top module, $(3): RTL files, $(4): netlist,
# $(5): clocks.
MUTANT_EQUIVALENCE_WALL_S = 300

define run-mutant-equivalence
( rm -rf $(1) && mkdir -p $(1)/in && \
  $(SYNTHESIS_EXE) ref --top $(2) -o $(1)/in/reference.v --findings $(1)/reference.findings $(3) \
    > $(1)/reference.log 2>&1 || { tail $(1)/reference.log; exit 1; }; \
  cp $(4) $(1)/in/netlist.v && \
  { echo "input_paths:"; \
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
    echo "verilog_design1_top: '$(2)'"; \
    echo "verilog_design2_top: '$(2)'"; \
    echo "registers: paired"; \
    echo "golden_x: free"; \
    echo "coarse_cells: true"; \
    echo "fine_cells: both"; \
    echo "clock: [$(subst $(space),$(comma) ,$(strip $(5)))]"; \
    echo "threads: 1"; \
    echo "budget_wall_s: $(MUTANT_EQUIVALENCE_WALL_S)"; \
    echo "report_json: report.json"; \
    echo "trace_vcd: difference.vcd"; \
  } > $(1)/job.yaml && \
  cd -P $(1) && { $(EQUIVALENCE_EXE) --config job.yaml > equivalence.log 2>&1; status=$$?; }; \
  sed -n -E 's/^.*\] (Found difference for .*|Verdict: .*)$$/\1/p' equivalence.log; \
  case $$status in \
    0) echo "equivalence: proved";; \
    1) echo "equivalence: the designs differ, see $(1)/report.json"; exit 1;; \
    *) echo "equivalence: not proved, exit $$status"; exit 1;; \
  esac )
endef
