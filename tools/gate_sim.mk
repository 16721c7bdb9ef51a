# gate-level simulation of the final netlists for activity: Verilator, cells from the kit's Liberty

GATE_SIM_THREADS ?= 4

# $(1) liberty files, $(2) cell models; clock gates have no function in Liberty and are modelled apart
GATE_SIM_CELLS = yosys -q -p "$(foreach library,$(1),read_liberty -ignore_miss_func -ignore_miss_data_latch $(library);) \
  write_verilog -noattr $(2)"

# $(1) bench top, $(2) build folder, $(3) sources. The netlists name most nets and cells with a leading
# underscore, which is traced only on request. The generated code is large, so it is compiled without optimisation.
GATE_SIM_BUILD = verilator --cc --exe --build --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -j $(GATE_SIM_THREADS) --top-module $(1) -Mdir $(2) \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" $(3) $(ROOT)/tools/gate_sim_main.cpp

# $(1) build folder, $(2) bench top; plusargs follow
GATE_SIM_RUN = $(1)/V$(2)

# the harness's plusargs: activity to a file, from time 0 up to a time in ps
GATE_SIM_SAIF = +saif=$(1)
GATE_SIM_SAIF_TO = +saif_to_ps=$(1)
