# random records into the record merge alone, and two copies that must fail (tests/merge/merge_stress_bad.sh)
MERGE_STRESS_BUILD ?= $(ROOT)/build/merge_stress

.PHONY: merge-stress merge-stress-bad
merge-stress:
	bash $(ROOT)/tests/merge/merge_stress.sh $(MERGE_STRESS_BUILD)/release 1 60

merge-stress-bad:
	bash $(ROOT)/tests/merge/merge_stress_bad.sh $(MERGE_STRESS_BUILD)/bad
