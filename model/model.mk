# MURPHI MODELS
# Each run writes NAME.m, NAME.c, NAME and NAME.log under build/model, and one
# line of build/model/summary.txt. Runs expected to fail remove a rule and
# leave their counterexample in NAME.log; they run on one thread, so that the
# breadth-first search returns a shortest trace. Every run is made, and the
# target fails at the end if any run ended otherwise than expected. MODEL_RUNS, if set, names the
# runs to make; their lines are then added to summary.txt under a header line
# of their own, and the other lines are kept.

MODEL_BUILD := build/model
MODEL_CFLAGS := -O2 -mcx16 -pthread

setting_name = $(word 1,$(subst =, ,$(1)))
setting_value = $(word 2,$(subst =, ,$(1)))

MODEL_RUNS ?=
MODEL_NAMES := messages messages_early_compack messages_early_compack_data tracker tracker_depth2 \
	tracker_valid_in_l0 tracker_no_retire_compare tracker_no_set_compare tracker_no_park_behind \
	tracker_new_before_woken tracker_replay_passes_line tracker_match_queue_only tracker_hold_when_full \
	tracker_hold_when_full_depth3 tracker_no_age_limit tracker_no_replay_age_limit
comma := ,
model_selected = $(if $(MODEL_RUNS),$(filter $(1),$(MODEL_RUNS)),$(1))
$(foreach r,$(MODEL_RUNS),$(if $(filter $(r),$(MODEL_NAMES)),,$(error MODEL_RUNS names no run $(r))))

# $(1) run, $(2) model, $(3) constants as NAME=VALUE, $(4) threads, $(5) expected verdict
model_run = $(if $(call model_selected,$(1)),$(call model_run_recipe,$(1),$(2),$(3),$(4),$(5)))
define model_run_recipe
	@sed -e '' $(foreach s,$(3),-e 's/^  $(call setting_name,$(s)) : [^;]*;/  $(call setting_name,$(s)) : $(call setting_value,$(s));/') \
	    model/$(2).m > $(MODEL_BUILD)/$(1).m
	@$(foreach s,$(3),grep -q '^  $(call setting_name,$(s)) : $(call setting_value,$(s));' $(MODEL_BUILD)/$(1).m && ) true
	@rumur --quiet --threads $(4) --deadlock-detection off --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c
	@start=$$(date +%s); \
	$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || true; \
	seconds=$$(( $$(date +%s) - start )); \
	if grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then verdict=pass; else verdict=fail; fi; \
	figures=$$(sed -n -E 's/^[[:space:]]+([0-9]+) states, ([0-9]+) rules fired.*/\1 \2/p' $(MODEL_BUILD)/$(1).log); \
	if [ $$verdict = $(5) ]; then note=; else note="(expected $(5))"; echo $(1) >> $(MODEL_BUILD)/unexpected.txt; fi; \
	printf '%-30s %9s %9s %5s %s %s\n' $(1) $$figures $$seconds $$verdict "$$note" | tee -a $(MODEL_BUILD)/summary.txt
endef

.PHONY: model
model:
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/unexpected.txt
	@echo "$$(date -u '+%Y-%m-%d %H:%M') UTC, $$(rumur --version)$(if $(MODEL_RUNS),$(comma) runs $(MODEL_RUNS))" $(if $(MODEL_RUNS),>>,>) $(MODEL_BUILD)/summary.txt
	@printf '%-30s %9s %9s %5s %s\n' run states rules s verdict | tee -a $(MODEL_BUILD)/summary.txt

	$(call model_run,messages,mesh_messages,,4,pass)
	$(call model_run,messages_early_compack,mesh_messages,COMPACK_AFTER_MERGE=false,1,fail)
	$(call model_run,messages_early_compack_data,mesh_messages,COMPACK_AFTER_MERGE=false CHECK_OWNER_AND_READS=false,1,fail)

	$(call model_run,tracker,tracker_pipeline,,4,pass)
	$(call model_run,tracker_depth2,tracker_pipeline,DEPTH=2,4,pass)
	$(call model_run,tracker_valid_in_l0,tracker_pipeline,RULE_OFF=1 READS=false,1,fail)
	$(call model_run,tracker_no_retire_compare,tracker_pipeline,RULE_OFF=2 READS=false,1,fail)
	$(call model_run,tracker_no_set_compare,tracker_pipeline,RULE_OFF=8 READS=false,1,fail)
	$(call model_run,tracker_no_park_behind,tracker_pipeline,RULE_OFF=3 READS=false,1,fail)
	$(call model_run,tracker_new_before_woken,tracker_pipeline,RULE_OFF=4,4,pass)
	$(call model_run,tracker_replay_passes_line,tracker_pipeline,RULE_OFF=5 READS=false,1,fail)
	$(call model_run,tracker_match_queue_only,tracker_pipeline,RULE_OFF=6 READS=false,1,fail)
	$(call model_run,tracker_hold_when_full,tracker_pipeline,RULE_OFF=7 DEPTH=2,1,fail)
	$(call model_run,tracker_hold_when_full_depth3,tracker_pipeline,RULE_OFF=7,1,fail)
	$(call model_run,tracker_no_age_limit,tracker_pipeline,RULE_OFF=9,1,fail)
	$(call model_run,tracker_no_replay_age_limit,tracker_pipeline,RULE_OFF=10,1,fail)
	@if [ -s $(MODEL_BUILD)/unexpected.txt ]; then \
		echo "model: $$(wc -l < $(MODEL_BUILD)/unexpected.txt) runs ended otherwise than expected: $$(tr '\n' ' ' < $(MODEL_BUILD)/unexpected.txt)"; exit 1; fi
