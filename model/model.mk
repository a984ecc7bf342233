# MODEL CHECKS

MODEL_BUILD := build/model
MODEL_THREADS := 4
# a model that needs longer is cut down, not waited for
MODEL_LIMIT := 300
MODEL_RUNS := link_credit link_credit_shared coalescer

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_RUNS))
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  start=$$(date +%s.%N); \
	  if timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$run > $(MODEL_BUILD)/$$run.log 2>&1; then \
	    result=pass; \
	  else \
	    result=FAIL; \
	    status=1; \
	  fi; \
	  end=$$(date +%s.%N); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$$run.log); \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$end - $$start }"); \
	  printf 'model %-20s %-4s %10s states %6s s\n' $$run $$result "$${states:-?}" $$seconds; \
	  if [ $$result = FAIL ]; then \
	    grep -A2 'error trace for\|not hit\|violated' $(MODEL_BUILD)/$$run.log | head -8; \
	    echo "see $(MODEL_BUILD)/$$run.log"; \
	  fi; \
	done; \
	exit $$status

# two lanes sharing one partition's transmitter and up link
$(MODEL_BUILD)/link_credit_shared.m: model/link_credit.m | $(MODEL_BUILD)
	sed -e 's/^  PARTS: 2;/  PARTS: 1;/' -e 's/^  LANES_PER: 1;/  LANES_PER: 2;/' $< > $@
	grep -q '^  PARTS: 1;' $@
	grep -q '^  LANES_PER: 2;' $@

$(MODEL_BUILD)/link_credit.c: model/link_credit.m | $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BUILD)/link_credit_shared.c: $(MODEL_BUILD)/link_credit_shared.m
	rumur --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BUILD)/coalescer.c: model/coalescer.m | $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --colour off --output $@ $<

$(addprefix $(MODEL_BUILD)/,$(MODEL_RUNS)): %: %.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD):
	mkdir -p $@
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
