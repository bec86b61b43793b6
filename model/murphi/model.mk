# ----------------------------------------------------------------------------
# model.mk : build and run the Murphi protocol models
# ----------------------------------------------------------------------------

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/murphi
MODEL_THREADS := 2
MODEL_LIMIT_S := 300
MODEL_CFLAGS  := -O2 -mcx16
MODEL_TARGETS := model-window model-window-released model-window3 model-bank

.PHONY: model $(MODEL_TARGETS)
.NOTPARALLEL: model

model: $(MODEL_TARGETS)

# Source of each run and the number of lines changed from it
model-window:  MODEL_FROM  := $(MODEL_SOURCE)/window.m
model-window:  MODEL_EDITS := 0
model-bank:    MODEL_FROM  := $(MODEL_SOURCE)/bank.m
model-bank:    MODEL_EDITS := 0

# The start condition of releases 1.0 to 1.3 must be found to hold a start
# (interface specification, section 7.3). Without fabric resets the request
# that holds it waits behind the fetch in flight, and one thread gives the
# shortest trace.
model-window-released: MODEL_FROM    := $(MODEL_SOURCE)/window.m
model-window-released: MODEL_EDITS   := 2
model-window-released: MODEL_THREADS := 1
model-window-released: MODEL_EXPECT  := invariant "a start with idle lanes can complete" failed
model-window-released: MODEL_SED     := \
  -e 's/^\(  RELEASED_START: *\)false;/\1true;/' \
  -e 's/^\(  FABRIC_RESETS: *\)true;/\1false;/'

# The three-lane run is cut down to fit the time limit: one entry per
# column, no fabric reset or picture start, and h raised with the lookup.
model-window3: MODEL_FROM  := $(MODEL_SOURCE)/window.m
model-window3: MODEL_EDITS := 5
model-window3: MODEL_SED   := \
  -e 's/^\(  LANES: *\)2;/\13;/' \
  -e 's/^\(  ENTRIES: *\)2;/\11;/' \
  -e 's/^\(  FABRIC_RESETS: *\)true;/\1false;/' \
  -e 's/^\(  PICTURE_STARTS: *\)true;/\1false;/' \
  -e 's/^\(  LATE_H: *\)true;/\1false;/'

# The verifier exits non-zero when it finds an error. A run that reaches
# the time limit fails too. A run with MODEL_EXPECT passes only when the
# verifier stops on that error alone.
$(MODEL_TARGETS): model-%:
	mkdir -p $(MODEL_BUILD)
	sed -e '' $(MODEL_SED) $(MODEL_FROM) > $(MODEL_BUILD)/$*.m
	test "$$(diff $(MODEL_FROM) $(MODEL_BUILD)/$*.m | grep -c '^>' || true)" -eq $(MODEL_EDITS)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off \
	  --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; \
	start=$$(date +%s); \
	timeout $(MODEL_LIMIT_S) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	explored=$$(grep -E -m 1 '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log || true); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, still running after $(MODEL_LIMIT_S) s"; \
	  exit 1; \
	fi; \
	expect='$(MODEL_EXPECT)'; \
	if [ -n "$$expect" ]; then \
	  found=$$(sed -n '/^The following is the error trace for the error:/{n;n;p;q;}' \
	    $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 0 ] || [ "$$found" != "$$expect" ] || \
	     ! grep -q '^[[:space:]]*1 error(s) found' $(MODEL_BUILD)/$*.log; then \
	    echo "model $*: FAIL (exit $$status), expected $$expect, see $(MODEL_BUILD)/$*.log"; \
	    grep -E -m 3 'No error found|failed|violated|deadlock|error' $(MODEL_BUILD)/$*.log || true; \
	    exit 1; \
	  fi; \
	  echo "model $*: PASS in $$seconds s, found as expected: $$found,$$explored"; \
	  exit 0; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL (exit $$status), see $(MODEL_BUILD)/$*.log"; \
	  grep -E -m 3 'failed|violated|deadlock|error' $(MODEL_BUILD)/$*.log || true; \
	  exit 1; \
	fi; \
	echo "model $*: PASS in $$seconds s,$$explored"
