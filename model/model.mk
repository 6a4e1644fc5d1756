MODEL_BUILD ?= build/model
RUMUR_FLAGS := --deadlock-detection stuck
MODEL_CFLAGS := -O2 -mcx16
MODEL_TIMEOUT := 300

.PHONY: model model-bugs

model: $(MODEL_BUILD)/tpe_protocol.log $(MODEL_BUILD)/tpe_pipeline.log $(MODEL_BUILD)/tpe_pipeline_bug1.log

# each verifier runs four threads, so the runs go one after the other
$(MODEL_BUILD)/tpe_pipeline.log: | $(MODEL_BUILD)/tpe_protocol.log
$(MODEL_BUILD)/tpe_pipeline_bug1.log: | $(MODEL_BUILD)/tpe_pipeline.log

$(MODEL_BUILD)/tpe_%.log: model/tpe_%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --threads 4 --output $(MODEL_BUILD)/tpe_$*.c $<
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/tpe_$* $(MODEL_BUILD)/tpe_$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/tpe_$* > $@.run
	grep -q 'No error found' $@.run
	mv $@.run $@

# the pipeline without the edge 5 to 7 stall must still pass, since the
# entry's drain rule covers that hazard
$(MODEL_BUILD)/tpe_pipeline_bug1.log: model/tpe_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  BUG: 0;/  BUG: 1;/' $< > $(MODEL_BUILD)/tpe_pipeline_bug1.m
	grep -q '^  BUG: 1;' $(MODEL_BUILD)/tpe_pipeline_bug1.m
	rumur $(RUMUR_FLAGS) --threads 4 --output $(MODEL_BUILD)/tpe_pipeline_bug1.c $(MODEL_BUILD)/tpe_pipeline_bug1.m
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/tpe_pipeline_bug1 $(MODEL_BUILD)/tpe_pipeline_bug1.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/tpe_pipeline_bug1 > $@.run
	grep -q 'No error found' $@.run
	mv $@.run $@

# a bug run passes when the verifier stops with the expected error; one
# thread keeps the search breadth first, so the trace is a shortest one
define model_bug
model-bugs: $(MODEL_BUILD)/$(1)_bug$(2).log

$(MODEL_BUILD)/$(1)_bug$(2).log: model/$(1).m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  BUG: 0;/  BUG: $(2);/' $$< > $(MODEL_BUILD)/$(1)_bug$(2).m
	grep -q '^  BUG: $(2);' $(MODEL_BUILD)/$(1)_bug$(2).m
	rumur $(RUMUR_FLAGS) --threads 1 --output $(MODEL_BUILD)/$(1)_bug$(2).c $(MODEL_BUILD)/$(1)_bug$(2).m
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1)_bug$(2) $(MODEL_BUILD)/$(1)_bug$(2).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1)_bug$(2) > $$@.run; test $$$$? -eq 1
	grep -q '$(3)' $$@.run
	mv $$@.run $$@
endef

$(eval $(call model_bug,tpe_protocol,1,read of a mapped extent))
$(eval $(call model_bug,tpe_protocol,2,backing map agrees with the reference once quiet))
$(eval $(call model_bug,tpe_protocol,3,backing map agrees with the reference once quiet))
$(eval $(call model_bug,tpe_protocol,4,backing map agrees with the reference once quiet))
$(eval $(call model_bug,tpe_protocol,5,bitmap agrees with owners))
$(eval $(call model_bug,tpe_pipeline,2,read of a mapped extent))
$(eval $(call model_bug,tpe_pipeline,3,every free bit held once and never owned))
