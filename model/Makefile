# ----------------------------------------------------------------------------
# Makefile
# Murphi models of sequence recovery
# ----------------------------------------------------------------------------

BUILD   := ../build/model
RUMUR   := rumur --threads 4
CC      := gcc
CFLAGS  := -O2 -mcx16
LDLIBS  := -lpthread
LIMIT   := 300

MODELS  := recovery_protocol recovery_pipeline

# Each literal variant turns one fix off and must fail
LITERAL := recovery_protocol:MERGE_AT_END \
           recovery_protocol:SECOND_COPY_FLAG \
           recovery_pipeline:FULL_BYPASS \
           recovery_pipeline:END_STALL

.PHONY: all literal two-streams clean

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

$(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT) $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep 'states, ' $@

literal:
	mkdir -p $(BUILD)/literal
	for entry in $(LITERAL); do \
	  model=$${entry%%:*}; switch=$${entry##*:}; \
	  variant=$(BUILD)/literal/$${model}_$$switch; \
	  sed "s/^\(  $$switch *\): true;/\1: false;/" $$model.m > $$variant.m || exit 1; \
	  grep -q "^  $$switch *: false;" $$variant.m || exit 1; \
	  $(RUMUR) --output $$variant.c $$variant.m || exit 1; \
	  $(CC) $(CFLAGS) -o $$variant $$variant.c $(LDLIBS) || exit 1; \
	  if timeout $(LIMIT) $$variant > $$variant.log 2>&1; then \
	    echo "$$model with $$switch false passed"; exit 1; \
	  fi; \
	  echo "$$model with $$switch false:"; \
	  grep -A2 'error trace for' $$variant.log | tail -1; \
	done

# Two streams exercise the stream compare of the bypass and the write port
two-streams:
	mkdir -p $(BUILD)/two_streams
	sed -e 's/^  STREAMS : 1;/  STREAMS : 2;/' -e 's/^  SPAN    : 3;/  SPAN    : 2;/' \
	    -e 's/^  COPIES  : 2;/  COPIES  : 1;/' recovery_pipeline.m > $(BUILD)/two_streams/pipeline.m
	$(RUMUR) --output $(BUILD)/two_streams/pipeline.c $(BUILD)/two_streams/pipeline.m
	$(CC) $(CFLAGS) -o $(BUILD)/two_streams/pipeline $(BUILD)/two_streams/pipeline.c $(LDLIBS)
	timeout $(LIMIT) $(BUILD)/two_streams/pipeline > $(BUILD)/two_streams/pipeline.log 2>&1 \
	  || { tail -40 $(BUILD)/two_streams/pipeline.log; exit 1; }
	grep 'states, ' $(BUILD)/two_streams/pipeline.log

clean:
	rm -rf $(BUILD)
