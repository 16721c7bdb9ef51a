# Record merge on its own, from reset, with free records and valids of every tile, a free
# m_axis_tready and a domain reset free to assert in any cycle, which drops every record in
# flight. The check watches one record, chosen by the solver when it is taken, and shows that it
# leaves after the records of its tile that were taken before it and are still in flight, with
# its tile number and its data, and at the latest in the 26th cycle of m_axis_tready high after
# the one it was taken in. Since the watched record may be any record, each tile's records leave
# in the order taken and unchanged, and none is repeated or made up, nor lost unless a reset
# drops it. The check also holds the merge's own wait check (at most seven grants of other
# tiles), at most five records of a tile in flight, and a stalled output that keeps its valid and
# data.
#
# Strengthening assertions tie each tile's count to the records held in its relay and slot and
# in the output and skid registers, place the watched record among them, and bound the grants
# passed and the cycles still to come, so that one step of induction decides the proof. The
# cover task reaches the watched record behind four of its tile, in the skid register and leaving
# in the 26th cycle, so the bound is exact, as well as a stalled output and a seventh grant
# passed. Scan mode is not covered, and record bits 47:42, which the merge does not store, are
# checked to leave as zero.
#
# The priority mask sits at the east end alone, and no column holds a copy of it, so no proof of
# equal copies is needed. The column gate drives the entry and slot gates, and ungate.py gives a
# flip-flop behind both gates the two enables together.
#
# Release 1.7.1 holds each relay's ready low while the domain reset is asserted. The ECO's check
# asserts rec_ready low for every tile in every cycle with rst_n low, the first cycle included,
# and runs with all the checks above on the ECO's patched copy (eco), where it must be proved
# with every cover reached, and on the released RTL (ready-release), where the proof must fail on
# that check alone. The release's own proof and its bad inputs run without it. Shift mode is not
# covered here either.
MERGE_WORK := $(FORMAL_WORK)/merge
MERGE_TASKS := proof skid-lost column-crossed out-reset eco ready-release
MERGE_MODELS := $(ROOT)/rtl/lib/clock_gate.sv $(ROOT)/tests/models/icg.sv

# task: record_merge, record_column, INVARIANTS, READY_IN_RESET
merge_proof := $(ROOT)/rtl/top/record_merge.sv $(ROOT)/rtl/top/record_column.sv 1 0
merge_skid-lost := $(MERGE_WORK)/skid-lost/record_merge.sv $(ROOT)/rtl/top/record_column.sv 0 0
merge_column-crossed := $(ROOT)/rtl/top/record_merge.sv $(MERGE_WORK)/column-crossed/record_column.sv 0 0
merge_out-reset := $(MERGE_WORK)/out-reset/record_merge.sv $(ROOT)/rtl/top/record_column.sv 1 0
merge_eco := $(ECO_SRC)/rtl/top/record_merge.sv $(ECO_SRC)/rtl/top/record_column.sv 1 1
merge_ready-release := $(ROOT)/rtl/top/record_merge.sv $(ROOT)/rtl/top/record_column.sv 1 1
merge_field = $(word $(2),$(merge_$(1)))

# the patched copy's clock gate for the ECO, the release's for the rest
merge_models = $(if $(filter eco,$(1)),$(ECO_SRC)/rtl/lib/clock_gate.sv $(ROOT)/tests/models/icg.sv,$(MERGE_MODELS))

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

$(foreach task,$(MERGE_TASKS),$(MERGE_WORK)/$(task)/design.json): $(MERGE_WORK)/%/design.json: $(MERGE_MODELS) \
  $(ROOT)/rtl/top/record_merge.sv $(ROOT)/rtl/top/record_column.sv $(MERGE_WORK)/skid-lost/record_merge.sv \
  $(MERGE_WORK)/column-crossed/record_column.sv $(MERGE_WORK)/out-reset/record_merge.sv $(FORMAL_DIR)/merge_check.sv $(FORMAL_DIR)/ungate.py
	mkdir -p $(@D)
	$(SLANG) -l $(@D)/flatten.log -p "read_slang --no-implicit-memories -G INVARIANTS=$(call merge_field,$*,3) \
	  -G READY_IN_RESET=$(call merge_field,$*,4) \
	  $(call merge_models,$*) $(call merge_field,$*,2) $(call merge_field,$*,1) $(FORMAL_DIR)/merge_check.sv --top merge_check; \
	  $(FLATTEN); write_json $(@D)/flat.json" > /dev/null
	python3 $(FORMAL_DIR)/ungate.py $(@D)/flat.json $@ merge_check > /dev/null

$(MERGE_WORK)/eco/design.json: $(ECO_SRC)/ready

# one SBY task of a folder, with its result, time and first failed assertion
merge_sby = cd $(FORMAL_DIR) && MERGE_DESIGN=$(MERGE_WORK)/$(1)/design.json sby -f -d $(MERGE_WORK)/$(1)/$(2) merge.sby $(2) \
    > $(MERGE_WORK)/$(1)/$(2).log 2>&1; \
  $(3)_status=$$?; \
  $(3)=$$(grep -o 'DONE ([A-Z]*' $(MERGE_WORK)/$(1)/$(2).log | sed 's/DONE (//'); \
  $(3)_seconds=$$(grep -o 'Elapsed clock time.*(\([0-9]*\))' $(MERGE_WORK)/$(1)/$(2).log | grep -o '([0-9]*)$$' | tr -d '()'); \
  $(3)_failed=$$(grep -m 1 -o 'failed assertion.*' $(MERGE_WORK)/$(1)/$(2).log | sed -E 's/ at ([^ ]*\/)?([^ /]+):([0-9]+)[^ ]*/ at \2:\3/')

# The proof passes only when induction decides it and every cover is reached. A bad input passes
# only when BMC finds the watched record leaving with other data.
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
.PHONY: formal-merge-eco formal-merge-eco-bad
formal-merge: $(MERGE_WORK)/proof/design.json $(FORMAL_DIR)/merge.sby
	@$(call merge_proved,proof,merge)

formal-merge-eco: $(MERGE_WORK)/eco/design.json $(FORMAL_DIR)/merge.sby
	@$(call merge_proved,eco,merge-eco)

merge_bad = $(call merge_sby,$(1),$(subst -,_,$(1)),result); \
  if [ $$result_status = 0 ] && [ "$$result" = FAIL ] && grep -q 'failed assertion merge_check.record_equal ' \
    $(MERGE_WORK)/$(1)/$(subst -,_,$(1)).log; then verdict="fails as it must"; status=0; \
  else verdict="FAILED"; status=1; fi; \
  echo "$(2): $$verdict (SBY $${result:-no result} in $${result_seconds:-?} s$${result_failed:+, $$result_failed})"; \
  exit $$status

formal-merge-skid-bad: $(MERGE_WORK)/skid-lost/design.json $(FORMAL_DIR)/merge.sby
	@$(call merge_bad,skid-lost,merge-skid-bad)

formal-merge-column-bad: $(MERGE_WORK)/column-crossed/design.json $(FORMAL_DIR)/merge.sby
	@$(call merge_bad,column-crossed,merge-column-bad)

formal-merge-out-reset: $(MERGE_WORK)/out-reset/design.json $(FORMAL_DIR)/merge.sby
	@$(call merge_sby,out-reset,out_reset,result); \
	if [ $$result_status = 0 ] && [ "$$result" = PASS ]; then verdict="proved"; status=0; \
	elif [ "$$result" = FAIL ]; then verdict="FAILED"; status=1; else verdict="NOT decided"; status=1; fi; \
	echo "merge-out-reset: $$verdict (SBY $${result:-no result} in $${result_seconds:-?} s$${result_failed:+, $$result_failed})"; \
	exit $$status

# The released RTL passes only when the proof fails in its base case, and every assertion that
# fails is the ECO's ready check.
formal-merge-eco-bad: $(MERGE_WORK)/ready-release/design.json $(FORMAL_DIR)/merge.sby
	@$(call merge_sby,ready-release,ready_release,result); \
	failed=$$(grep -c 'basecase: .*Assert failed in merge_check: ' $(MERGE_WORK)/ready-release/ready_release.log); \
	others=$$(grep 'basecase: .*Assert failed in merge_check: ' $(MERGE_WORK)/ready-release/ready_release.log \
	  | grep -c -v -E 'g_count\[[0-7]\]\.ready_in_reset$$'); \
	if [ $$result_status = 0 ] && [ "$$result" = FAIL ] && [ $$failed -gt 0 ] && [ $$others = 0 ]; then \
	  verdict="fails as it must"; status=0; else verdict="FAILED"; status=1; fi; \
	echo "merge-eco-bad: $$verdict (SBY $${result:-no result} in $${result_seconds:-?} s$${result_failed:+, $$result_failed}," \
	  "$$failed failed assertions, $$others of other checks)"; \
	exit $$status

formal: formal-merge formal-merge-skid-bad formal-merge-column-bad formal-merge-out-reset
formal: formal-merge-eco formal-merge-eco-bad
