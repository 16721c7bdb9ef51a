THREADS ?= 8

SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
EQUIV_EXE := eqcheck

# synthesis: the script reads its inputs from SYNTH_* in the environment
SYNTH_CMD = $(SYNTH_EXE) $(ROOT)/tools/synth.tcl
SYNTH_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICGx*DC* DFFASRHQN* DHL* DLL*

# place and route: the stock flow, on the router in place of openroad
PNR_ARGS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# equivalence: reference and job file from the synthesis stages
EQUIV_REF = $(SYNTH_EXE) ref --threads $(THREADS)
EQUIV_CMD = $(EQUIV_EXE) --config
EQUIV_BUDGET_S ?= 3600

# $(1) top, $(2) rtl, $(3) sdc, $(4) libraries of hardened blocks, $(5) netlist
SYNTH_RUN = env SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_MACRO_LIBS="$(4)" SYNTH_NETLIST=$(5) \
  SYNTH_STAGES=$(dir $(5))stages SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEFS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" SYNTH_TIEHI="TIEHIx1_ASAP7_75t_L H" SYNTH_TIELO="TIELOx1_ASAP7_75t_L L" \
  SYNTH_THREADS=$(THREADS) SYNTH_SDC_DIR=$(ROOT)/flow/constraints $(SYNTH_CMD)

# $(1) top, $(2) rtl, $(3) netlist without scan outputs, $(4) synthesis stages, $(5) work folder
# The checker refuses inputs in its own folder and paths through links.
define EQUIV_RUN
	rm -rf $(5) && mkdir -p $(5)/in
	cp $(3) $(5)/in/net.v
	cp -r $(4) $(5)/in/stages
	$(EQUIV_REF) --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  -o $(5)/in/ref.v --findings $(5)/in/ref.findings $(2) > $(5)/ref.log 2>&1
	touch $(5)/in/ref.v.boxes
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(SLOW_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(5)/job.yaml
	cd $(5) && $(EQUIV_CMD) job.yaml
endef
comma := ,
space := $(subst ,, )

# logs of the place and route steps: constraints that match nothing, unconstrained ends, open supplies
PNR_LOG_FAULTS = STA-0363|STA-0366|STA-0471|STA-0473|not found|does nothing|^Warning: There (is|are) [0-9]+|PSM-0069|ERROR

# a layout script in a bare session of the router, for timing across both levels
PNR_SCRIPT = $(PNR_EXE) -exit -no_init -threads $(THREADS)

# the router's repair on a routed database: no cell moves and no second placement of a crowded die
ECO_ARGS = ECO_REPAIR_ARGS="-skip_cell_moves -skip_placing_again"
