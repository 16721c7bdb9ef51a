# Record merge on its own, from reset, with free records and valids of every tile, a free
# m_axis_tready and a domain reset free to assert in any cycle, which drops every record in
# flight. The check watches one record, chosen by the solver when it is taken, and shows that it
# leaves after the records of its tile that were taken before it and are still in flight, with
# its tile number and its data, and at the latest in the 26th cycle of m_axis_tready high after
# the one it was taken in. From the cycle after its slot takes it until the cycle it leaves, at
# most seven records of other tiles are sent. Since the watched record may be any record, each
# tile's records leave in the order taken and unchanged, none is repeated or made up, nor lost
# unless a reset drops it, and the bound on records sent holds for every record. The check also
# holds the merge's own counts of records sent while a record waits, at most five records of a
# tile in flight, a stalled output that keeps its valid and data, and rec_ready low for every
# tile in every cycle with rst_n low, the first cycle included.
#
# Strengthening assertions tie each tile's count to the records held in its relay and slot and
# in the output and skid registers, place the watched record among them, and bound the records
# sent and the cycles still to come, so that one step of induction decides the proof. A waiting
# record's records sent since its slot filled, the records of other tiles in the output and skid
# registers and the tiles the arbiter looks at before its own add up to seven at most. A record
# in its slot leaves within 10 cycles: one for each tile the arbiter looks at before its own,
# one each for the output register and the skid register, and one for itself. Each record of
# its tile in the relay, up to the watched one, adds 8, so a record taken behind four of its
# tile needs 26. The cover task reaches a record leaving in the 26th cycle, so the
# bound is exact, as well as a record taken behind four of its tile, the watched record in the
# skid register, a stalled output and a record that leaves after seven records of other tiles.
# Scan mode and shift mode are not covered, and record bits 47:42, which the merge does not
# store, are checked to leave as zero.
#
# The priority mask sits at the east end alone, and no column holds a copy of it, so no proof of
# equal copies is needed. The column gate drives the entry and slot gates, and ungate.py gives a
# flip-flop behind both gates the two enables together.
MERGE_WORK := $(FORMAL_WORK)/merge
MERGE_TASKS := proof skid-lost column-crossed out-reset fill-unguarded fill-held exposed-stuck hold-inverted
MERGE_MODELS := $(ROOT)/rtl/lib/clock_gate.sv $(ROOT)/tests/models/icg.sv

# task: record_merge, record_column, INVARIANTS, assertion kept, READY_ALTERNATES
merge_proof := $(ROOT)/rtl/top/record_merge.sv $(ROOT)/rtl/top/record_column.sv 1 all 0
merge_skid-lost := $(MERGE_WORK)/skid-lost/record_merge.sv $(ROOT)/rtl/top/record_column.sv 0 all 0
merge_column-crossed := $(ROOT)/rtl/top/record_merge.sv $(MERGE_WORK)/column-crossed/record_column.sv 0 all 0
merge_out-reset := $(MERGE_WORK)/out-reset/record_merge.sv $(ROOT)/rtl/top/record_column.sv 1 all 0
merge_fill-unguarded := $(MERGE_WORK)/fill-unguarded/record_merge.sv $(ROOT)/rtl/top/record_column.sv 0 sends_bound 0
merge_exposed-stuck := $(MERGE_WORK)/exposed-stuck/record_merge.sv $(ROOT)/rtl/top/record_column.sv 0 sends_bound 0
merge_hold-inverted := $(ROOT)/rtl/top/record_merge.sv $(MERGE_WORK)/hold-inverted/record_column.sv 0 sends_bound 0
merge_fill-held := $(MERGE_WORK)/fill-held/record_merge.sv $(ROOT)/rtl/top/record_column.sv 0 response 1
merge_field = $(word $(2),$(merge_$(1)))

# bad inputs: the skid register is never set, so a record granted behind a stalled output is
# lost, and each column puts a tile's waiting record on the bus by the other tile's pick
SKID_UPDATE := skid_valid <= ~transfer & (skid_valid | skid_load);
SKID_LOST := skid_valid <= 1'b0;
COLUMN_BUS := (wait_data[0] & {STORED{pick[0]}}) | (wait_data[1] & {STORED{pick[1]}})
COLUMN_CROSSED := (wait_data[0] & {STORED{pick[1]}}) | (wait_data[1] & {STORED{pick[0]}})

$(MERGE_WORK)/skid-lost/record_merge.sv: $(ROOT)/rtl/top/record_merge.sv $(FORMAL_DIR)/merge.mk
	mkdir -p $(@D)
	test $$(grep -c -F '$(SKID_UPDATE)' $<) -eq 1
	sed -e "s/$(SKID_UPDATE)/$(SKID_LOST)/" $< > $@.tmp
	! grep -q -F '$(SKID_UPDATE)' $@.tmp
	test $$(diff $< $@.tmp | grep -c '^[<>] ') -eq 2
	mv $@.tmp $@

$(MERGE_WORK)/column-crossed/record_column.sv: $(ROOT)/rtl/top/record_column.sv $(FORMAL_DIR)/merge.mk
	mkdir -p $(@D)
	test $$(grep -c -F '$(COLUMN_BUS)' $<) -eq 1
	sed -e 's/$(subst [,\[,$(COLUMN_BUS))/$(subst &,\&,$(COLUMN_CROSSED))/' $< > $@.tmp
	test $$(grep -c -F '$(COLUMN_CROSSED)' $@.tmp) -eq 1
	test $$(diff $< $@.tmp | grep -c '^[<>] ') -eq 2
	mv $@.tmp $@

# Survivor of the top's mutant draw: the output register's gate without the domain reset in its
# enable. The output register then keeps its last record through a reset, where it would load the
# empty bus, and m_axis_tdata differs while m_axis_tvalid is low, which the interface leaves open.
# The merge proof run on that copy shows every record sent, and the output held while stalled,
# the same as on the RTL.
OUT_GATE := .enable      (out_load | ~rst_n),
OUT_GATE_MUTANT := .enable      (out_load),

$(MERGE_WORK)/out-reset/record_merge.sv: $(ROOT)/rtl/top/record_merge.sv $(FORMAL_DIR)/merge.mk
	mkdir -p $(@D)
	test $$(grep -c -F '$(OUT_GATE)' $<) -eq 1
	sed -e 's/$(OUT_GATE)/$(OUT_GATE_MUTANT)/' $< > $@.tmp
	test $$(grep -c -F '$(OUT_GATE_MUTANT)' $@.tmp) -eq 1
	test $$(diff $< $@.tmp | grep -c '^[<>] ') -eq 2
	mv $@.tmp $@

# The fill of release 1.7.1: a slot fills whatever the output register holds. Its design keeps the
# bound on records sent as its only assertion, because BMC with every check takes minutes a step
# from step 9 on, and with that one alone fails in seconds.
FILL_EXPOSED := assign exposed[i] = out_valid & (~out_tile_n != 3'(i));
FILL_UNGUARDED := assign exposed[i] = 1'b0;

$(MERGE_WORK)/fill-unguarded/record_merge.sv: $(ROOT)/rtl/top/record_merge.sv $(FORMAL_DIR)/merge.mk
	mkdir -p $(@D)
	test $$(grep -c -F "$(FILL_EXPOSED)" $<) -eq 1
	sed -e "s/$(subst [,\[,$(FILL_EXPOSED))/$(FILL_UNGUARDED)/" $< > $@.tmp
	test $$(grep -c -F "$(FILL_UNGUARDED)" $@.tmp) -eq 1
	test $$(diff $< $@.tmp | grep -c '^[<>] ') -eq 2
	mv $@.tmp $@

# Survivor 6 of sign-off's mutant draw on release 1.8's top: the comparison of the output
# register's tile stuck at 0 in exposed, so that a slot fills whatever tile the output register
# holds. No bench case kills it; the bound on records sent must fail on it.
FILL_EXPOSED_STUCK := assign exposed[i] = out_valid \& 1'b0;

$(MERGE_WORK)/exposed-stuck/record_merge.sv: $(ROOT)/rtl/top/record_merge.sv $(FORMAL_DIR)/merge.mk
	mkdir -p $(@D)
	test $$(grep -c -F "$(FILL_EXPOSED)" $<) -eq 1
	sed -e "s/$(subst [,\[,$(FILL_EXPOSED))/$(FILL_EXPOSED_STUCK)/" $< > $@.tmp
	test $$(grep -c -F "assign exposed[i] = out_valid & 1'b0;" $@.tmp) -eq 1
	test $$(diff $< $@.tmp | grep -c '^[<>] ') -eq 2
	mv $@.tmp $@

# Survivor 93 of sign-off's mutant draw on release 1.9's top: the hold term inverted in a slot's
# fill, so that a slot fills behind a stalled record exactly where it must not. No bench case
# kills it in the one slot that the draw mutates; the bound on records sent must fail with every
# slot mutated.
FILL_HOLD := stalled & (barred[t] | (exposed[t] & (grant[t] | next_grant[t])))
FILL_HOLD_INVERTED := stalled \& ~(barred[t] | (exposed[t] \& (grant[t] | next_grant[t])))

$(MERGE_WORK)/hold-inverted/record_column.sv: $(ROOT)/rtl/top/record_column.sv $(FORMAL_DIR)/merge.mk
	mkdir -p $(@D)
	test $$(grep -c -F '$(FILL_HOLD)' $<) -eq 1
	sed -e 's/$(subst [,\[,$(FILL_HOLD))/$(FILL_HOLD_INVERTED)/' $< > $@.tmp
	test $$(grep -c -F 'stalled & ~(barred[t]' $@.tmp) -eq 1
	test $$(diff $< $@.tmp | grep -c '^[<>] ') -eq 2
	mv $@.tmp $@

# The fill of release 1.8 without its fill request: a slot is held back behind another tile's
# record in the output register whether or not that record leaves, so tile t + 1 streaming alone
# keeps tile t's record out of its slot, and the response bound fails. Its design keeps that bound
# as its only assertion and holds m_axis_tready low in every second cycle, because with a free
# m_axis_tready BMC has not passed step 36 after ten minutes.
FILL_STALLED := assign stalled = out_valid & ~m_axis_tready;
FILL_HELD := assign stalled = out_valid;

$(MERGE_WORK)/fill-held/record_merge.sv: $(ROOT)/rtl/top/record_merge.sv $(FORMAL_DIR)/merge.mk
	mkdir -p $(@D)
	test $$(grep -c -F '$(FILL_STALLED)' $<) -eq 1
	sed -e 's/$(FILL_STALLED)/$(FILL_HELD)/' $< > $@.tmp
	test $$(grep -c -F '$(FILL_HELD)' $@.tmp) -eq 1
	test $$(diff $< $@.tmp | grep -c '^[<>] ') -eq 2
	mv $@.tmp $@

merge_kept = $(if $(filter-out all,$(1)),select -assert-count 1 merge_check/c:$(1); \
  chformal -assert -remove merge_check/c:* merge_check/c:$(1) %d; opt_clean;)

MERGE_COPIES := $(MERGE_WORK)/skid-lost/record_merge.sv $(MERGE_WORK)/column-crossed/record_column.sv \
  $(MERGE_WORK)/out-reset/record_merge.sv $(MERGE_WORK)/fill-unguarded/record_merge.sv \
  $(MERGE_WORK)/fill-held/record_merge.sv $(MERGE_WORK)/exposed-stuck/record_merge.sv \
  $(MERGE_WORK)/hold-inverted/record_column.sv

$(foreach task,$(MERGE_TASKS),$(MERGE_WORK)/$(task)/design.json): $(MERGE_WORK)/%/design.json: $(MERGE_MODELS) \
  $(ROOT)/rtl/top/record_merge.sv $(ROOT)/rtl/top/record_column.sv $(MERGE_COPIES) \
  $(FORMAL_DIR)/merge_check.sv $(FORMAL_DIR)/ungate.py
	mkdir -p $(@D)
	$(SLANG) -l $(@D)/flatten.log -p "read_slang --no-implicit-memories -G INVARIANTS=$(call merge_field,$*,3) \
	  -G READY_ALTERNATES=$(call merge_field,$*,5) \
	  $(MERGE_MODELS) $(call merge_field,$*,2) $(call merge_field,$*,1) $(FORMAL_DIR)/merge_check.sv --top merge_check; \
	  $(FLATTEN); $(call merge_kept,$(call merge_field,$*,4)) write_json $(@D)/flat.json" > /dev/null
	python3 $(FORMAL_DIR)/ungate.py $(@D)/flat.json $@ merge_check > /dev/null

# one SBY task of a folder, with its result, time and first failed assertion
merge_sby = cd $(FORMAL_DIR) && MERGE_DESIGN=$(MERGE_WORK)/$(1)/design.json sby -f -d $(MERGE_WORK)/$(1)/$(2) merge.sby $(2) \
    > $(MERGE_WORK)/$(1)/$(2).log 2>&1; \
  $(3)_status=$$?; \
  $(3)=$$(grep -o 'DONE ([A-Z]*' $(MERGE_WORK)/$(1)/$(2).log | sed 's/DONE (//'); \
  $(3)_seconds=$$(grep -o 'Elapsed clock time.*(\([0-9]*\))' $(MERGE_WORK)/$(1)/$(2).log | grep -o '([0-9]*)$$' | tr -d '()'); \
  $(3)_failed=$$(grep -m 1 -o 'failed assertion.*' $(MERGE_WORK)/$(1)/$(2).log | sed -E 's/ at ([^ ]*\/)?([^ /]+):([0-9]+)[^ ]*/ at \2:\3/')

# The proof passes only when induction decides it and every cover is reached. A bad input passes
# only when BMC finds its own assertion failing: the watched record leaving with other data, an
# eighth record of another tile sent while it waits, or a record not sent by the 26th cycle.
MERGE_COVERS := 5

merge_proved = $(call merge_sby,$(1),prove,result); \
  $(call merge_sby,$(1),reach,reach); \
  covers=$$(grep -c 'summary: *reached cover statement' $(MERGE_WORK)/$(1)/reach.log); \
  if [ $$result_status = 0 ] && [ "$$result" = PASS ] && [ $$reach_status = 0 ] && [ "$$reach" = PASS ] \
    && [ $$covers = $(MERGE_COVERS) ]; then verdict="proved"; status=0; \
  elif [ "$$result" = PASS ] || [ "$$result" = FAIL ]; then verdict="FAILED"; status=1; \
  else verdict="NOT decided"; status=1; fi; \
  echo "$(2): $$verdict (SBY $${result:-no result} in $${result_seconds:-?} s$${result_failed:+, $$result_failed};" \
    "covers $${reach:-no result}, $$covers of $(MERGE_COVERS) reached in $${reach_seconds:-?} s)"; \
  exit $$status

.PHONY: formal-merge formal-merge-skid-bad formal-merge-column-bad formal-merge-out-reset
.PHONY: formal-merge-fill-bad formal-merge-held-bad formal-merge-exposed-bad formal-merge-hold-bad
formal-merge: $(MERGE_WORK)/proof/design.json $(FORMAL_DIR)/merge.sby
	@$(call merge_proved,proof,merge)

merge_bad = $(call merge_sby,$(1),$(subst -,_,$(1)),result); \
  if [ $$result_status = 0 ] && [ "$$result" = FAIL ] && grep -q 'failed assertion merge_check.$(3) ' \
    $(MERGE_WORK)/$(1)/$(subst -,_,$(1)).log; then verdict="fails as it must"; status=0; \
  else verdict="FAILED"; status=1; fi; \
  echo "$(2): $$verdict (SBY $${result:-no result} in $${result_seconds:-?} s$${result_failed:+, $$result_failed})"; \
  exit $$status

formal-merge-skid-bad: $(MERGE_WORK)/skid-lost/design.json $(FORMAL_DIR)/merge.sby
	@$(call merge_bad,skid-lost,merge-skid-bad,record_equal)

formal-merge-column-bad: $(MERGE_WORK)/column-crossed/design.json $(FORMAL_DIR)/merge.sby
	@$(call merge_bad,column-crossed,merge-column-bad,record_equal)

formal-merge-fill-bad: $(MERGE_WORK)/fill-unguarded/design.json $(FORMAL_DIR)/merge.sby
	@$(call merge_bad,fill-unguarded,merge-fill-bad,sends_bound)

formal-merge-held-bad: $(MERGE_WORK)/fill-held/design.json $(FORMAL_DIR)/merge.sby
	@$(call merge_bad,fill-held,merge-held-bad,response)

formal-merge-exposed-bad: $(MERGE_WORK)/exposed-stuck/design.json $(FORMAL_DIR)/merge.sby
	@$(call merge_bad,exposed-stuck,merge-exposed-bad,sends_bound)

formal-merge-hold-bad: $(MERGE_WORK)/hold-inverted/design.json $(FORMAL_DIR)/merge.sby
	@$(call merge_bad,hold-inverted,merge-hold-bad,sends_bound)

formal-merge-out-reset: $(MERGE_WORK)/out-reset/design.json $(FORMAL_DIR)/merge.sby
	@$(call merge_sby,out-reset,out_reset,result); \
	if [ $$result_status = 0 ] && [ "$$result" = PASS ]; then verdict="proved"; status=0; \
	elif [ "$$result" = FAIL ]; then verdict="FAILED"; status=1; else verdict="NOT decided"; status=1; fi; \
	echo "merge-out-reset: $$verdict (SBY $${result:-no result} in $${result_seconds:-?} s$${result_failed:+, $$result_failed})"; \
	exit $$status

formal: formal-merge formal-merge-skid-bad formal-merge-column-bad formal-merge-out-reset
formal: formal-merge-fill-bad formal-merge-held-bad formal-merge-exposed-bad formal-merge-hold-bad
