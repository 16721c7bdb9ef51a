FORMAL_WORK ?= $(ROOT)/build/formal
FORMAL_DIR := $(ROOT)/tests/formal
FEEDER_RTL := $(addprefix $(ROOT)/rtl/,lib/clock_gate.sv top/reset_sync.sv top/axis_ingest.sv top/row_assembler.sv top/strip_feeder.sv)
FEEDER_HARNESS := $(FORMAL_DIR)/feeder_miter.sv $(FORMAL_DIR)/mutate.py $(FORMAL_DIR)/ungate.py $(ROOT)/tests/models/icg.sv

# task: mutant, define, feeder index
FEEDER_TASKS := pre_done row_end pre_done_free row_end_short pre_done_lost
feeder_pre_done := pre_done none 4
feeder_row_end := row_end none 0
feeder_pre_done_free := pre_done FREE_PRE_FLUSH 4
feeder_row_end_short := row_end SHORT_RESET 0
feeder_pre_done_lost := pre_done_lost none 4
field = $(word $(2),$(feeder_$(1)))

# the flattened miter, with its clock gates as enables
$(FORMAL_WORK)/%/design.json: $(FEEDER_RTL) $(FEEDER_HARNESS)
	mkdir -p $(@D)
	python3 $(FORMAL_DIR)/mutate.py --out $(@D) $(call field,$*,1) > /dev/null
	yosys -q -l $(@D)/flatten.log -p "$(if $(filter-out none,$(call field,$*,2)),read -define $(call field,$*,2);) \
	  read -formal $(FEEDER_RTL) $(ROOT)/tests/models/icg.sv $(@D)/$(call field,$*,1).sv $(FORMAL_DIR)/feeder_miter.sv; \
	  chparam -set INDEX $(call field,$*,3) feeder_miter; prep -top feeder_miter; flatten; opt_clean; \
	  write_json $(@D)/flat.json" > /dev/null
	python3 $(FORMAL_DIR)/ungate.py $(@D)/flat.json $@ feeder_miter

# a proof passes only when decided, a bad input only when it fails
.PHONY: formal formal-feeder $(addprefix formal-feeder-,$(FEEDER_TASKS))
$(addprefix formal-feeder-,$(FEEDER_TASKS)): formal-feeder-%: $(FORMAL_WORK)/%/design.json
	cd $(FORMAL_DIR) && FORMAL_WORK=$(FORMAL_WORK) sby -f -d $(FORMAL_WORK)/$*/proof feeder.sby $* > $(FORMAL_WORK)/$*/sby.log 2>&1; \
	  status=$$?; grep -E 'summary: (engine|  failed)|DONE' $(FORMAL_WORK)/$*/sby.log | sed 's/^.*\] /$*: /'; exit $$status

formal-feeder: $(addprefix formal-feeder-,$(FEEDER_TASKS))
formal: formal-feeder
