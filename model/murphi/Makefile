build := ../../build/murphi
cases := ../../tests/cases/murphi
threads := 7
limit := 300
cflags := -std=c11 -O2 -mcx16

stamps := -e 's/^  PROGRESS: .*;/  PROGRESS: true;/' -e 's/^  WRITES: .*;/  WRITES: false;/' -e 's/^  LOSS: .*;/  LOSS: true;/' -e 's/^  STAMPED: .*;/  STAMPED: true;/' -e 's/^  STALLS: .*;/  STALLS: false;/' \
	-e 's/^  LENGTH_MAX: .*;/  LENGTH_MAX: 2;/' -e 's/^  SHORT_CROSSINGS: .*;/  SHORT_CROSSINGS: false;/'
stalls := -e 's/^  PROGRESS: .*;/  PROGRESS: false;/' -e 's/^  WRITES: .*;/  WRITES: true;/' -e 's/^  LOSS: .*;/  LOSS: false;/' -e 's/^  STAMPED: .*;/  STAMPED: false;/' -e 's/^  STALLS: .*;/  STALLS: true;/' \
	-e 's/^  LENGTH_MAX: .*;/  LENGTH_MAX: 1;/' -e 's/^  SHORT_CROSSINGS: .*;/  SHORT_CROSSINGS: true;/'

checks := slot_protocol event_pipeline_stamps event_pipeline_stalls

.PHONY: all broken clean
.SECONDARY:

all: $(addprefix $(build)/,$(addsuffix .pass,$(checks)))

$(build)/slot_protocol.m: slot_protocol.m
	mkdir -p $(build)
	cp $< $@

$(build)/event_pipeline_stamps.m: event_pipeline.m Makefile
	mkdir -p $(build)
	sed $(stamps) $< > $@

$(build)/event_pipeline_stalls.m: event_pipeline.m Makefile
	mkdir -p $(build)
	sed $(stalls) $< > $@

$(build)/%.c: $(build)/%.m
	rumur --threads $(threads) --pack-state off $< --output $@

$(build)/%.bin: $(build)/%.c
	$(CC) $(cflags) $< -lpthread -o $@

# the verifier exits 0 only when it finds no error; a time-out or a log
# without the closing verdict fails as well
$(build)/%.pass: $(build)/%.bin
	rm -f $@
	timeout $(limit) $< > $(build)/$*.log 2>&1 || { tail -40 $(build)/$*.log; echo "$* FAILED"; exit 1; }
	grep -q "No error found" $(build)/$*.log || { echo "$* gave no verdict"; exit 1; }
	grep -A2 "State Space Explored" $(build)/$*.log | tail -1 | tee $@

# each case names its model, its configuration and the error it must raise
broken:
	@mkdir -p $(build)/broken
	@status=0; \
	for case in $(cases)/*.patch; do \
	  name=$$(basename $$case .patch); \
	  model=$$(sed -n 's/^model: //p' $$case); \
	  config=$$(sed -n 's/^configuration: //p' $$case); \
	  expect=$$(sed -n 's/^expect: //p' $$case); \
	  work=$(build)/broken/$$name; \
	  rm -rf $$work; mkdir -p $$work; \
	  cp $$model.m $$work/$$model.m; \
	  patch --quiet -d $$work -p0 < $$case || { echo "$$name: patch does not apply"; status=1; continue; }; \
	  case "$$config" in \
	    stamps) sed $(stamps) $$work/$$model.m > $$work/model.m ;; \
	    stalls) sed $(stalls) $$work/$$model.m > $$work/model.m ;; \
	    *) cp $$work/$$model.m $$work/model.m ;; \
	  esac; \
	  rumur --threads $(threads) --pack-state off $$work/model.m --output $$work/model.c > /dev/null && \
	  $(CC) $(cflags) $$work/model.c -lpthread -o $$work/model || { echo "$$name: does not build"; status=1; continue; }; \
	  timeout $(limit) $$work/model > $$work/model.log 2>&1; code=$$?; \
	  if [ $$code -eq 1 ] && grep -qF "$$expect" $$work/model.log; then \
	    echo "$$name: caught ($$expect) $$(grep -A2 'State Space Explored' $$work/model.log | tail -1)"; \
	  else \
	    echo "$$name: NOT CAUGHT (exit $$code)"; status=1; \
	  fi; \
	done; \
	exit $$status

clean:
	rm -rf $(build)
