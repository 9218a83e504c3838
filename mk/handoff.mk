# Hand-off view checks

HANDOFF_LEVELS := dpdc_chan dpdc_top
HANDOFF_VIEWS ?= build/handoff
HANDOFF_REPORTS ?= build/checks
HANDOFF_CORNERS ?= $(TIMING_CORNERS)
HANDOFF_OPENROAD := openroad -exit -no_init -threads 1
HANDOFF_PROGRESS := grep --line-buffered '^handoff: ' || true

# Views of a level as an integrator loads them, one session a corner
# Each session links the level's cell from that corner's Liberty alone. With the three read together,
# OpenSTA links the first and maps the others onto it by name, and a pin missing from a later corner only
# draws a warning. The views are read from $(HANDOFF_VIEWS)/LEVEL and not built here, so make them first.
.PHONY: $(addprefix check-handoff-,$(HANDOFF_LEVELS)) check-handoff-selftest
$(addprefix check-handoff-,$(HANDOFF_LEVELS)): check-handoff-%:
	@mkdir -p $(HANDOFF_REPORTS)/$*
	@failed=""; \
	for corner in $(HANDOFF_CORNERS); do \
	  report=$(HANDOFF_REPORTS)/$*/handoff_views_$$corner.rpt; \
	  log=$(HANDOFF_REPORTS)/$*/handoff_views_$$corner.log; \
	  rm -f $$report; \
	  echo "handoff: $* at $$corner, log $$log"; \
	  { LEVEL=$* CORNER=$$corner VIEWS=$(HANDOFF_VIEWS)/$* REPORT=$$report \
	      $(HANDOFF_OPENROAD) scripts/checks/handoff_views.tcl 2>&1 | tee $$log | { $(HANDOFF_PROGRESS); } \
	    && grep -q "^handoff: PASS $* at $$corner$$" $$log; } \
	    || { grep -E '^(Error|\[ERROR)' $$log || true; failed="$$failed $$corner"; }; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
	  cat $(HANDOFF_REPORTS)/$*/handoff_views_$$corner.rpt 2>/dev/null \
	    || echo "FAIL no report from the session at $$corner"; \
	  echo; \
	done > $(HANDOFF_REPORTS)/$*/handoff_views.rpt; \
	if [ -n "$$failed" ]; then \
	  echo "handoff: FAIL $* at$$failed, report $(HANDOFF_REPORTS)/$*/handoff_views.rpt"; \
	  exit 1; \
	fi; \
	echo "handoff: PASS $* at $(HANDOFF_CORNERS), report $(HANDOFF_REPORTS)/$*/handoff_views.rpt"

# Bad partition views that the check must fail on
HANDOFF_SELFTEST = $(HANDOFF_REPORTS)/selftest/handoff
HANDOFF_SELFTEST_FILES := dpdc_chan.lef dpdc_chan_SS.lib dpdc_chan.v dpdc_chan.func.sdc dpdc_chan.shift.sdc

check-handoff-selftest:
	@rm -rf $(HANDOFF_SELFTEST)
	@mkdir -p $(HANDOFF_SELFTEST)/moved $(HANDOFF_SELFTEST)/removed
	@for file in $(HANDOFF_SELFTEST_FILES); do \
	  ln -s "$$(realpath $(HANDOFF_VIEWS)/dpdc_chan/$$file)" $(HANDOFF_SELFTEST)/moved/$$file; \
	  ln -s "$$(realpath $(HANDOFF_VIEWS)/dpdc_chan/$$file)" $(HANDOFF_SELFTEST)/removed/$$file; \
	done
	@echo "selftest: dpdc_chan views with orx_data[0] moved to the east edge of the LEF"
	@rm $(HANDOFF_SELFTEST)/moved/dpdc_chan.lef
	@awk '$$1 == "SIZE" { width = $$2 } \
	  $$1 == "PIN" && $$2 == "orx_data[0]" { inside = 1 } \
	  inside && $$1 == "RECT" { $$0 = sprintf("        RECT  %g %s %g %s ;", width - ($$4 - $$2), $$3, width, $$5) } \
	  $$1 == "END" && $$2 == "orx_data[0]" { inside = 0 } \
	  { print }' $(HANDOFF_VIEWS)/dpdc_chan/dpdc_chan.lef > $(HANDOFF_SELFTEST)/moved/dpdc_chan.lef
	@! LEVEL=dpdc_chan CORNER=SS VIEWS=$(HANDOFF_SELFTEST)/moved REPORT=$(HANDOFF_SELFTEST)/moved.rpt \
	  $(HANDOFF_OPENROAD) scripts/checks/handoff_views.tcl > $(HANDOFF_SELFTEST)/moved.log 2>&1
	@grep "^handoff: port orx_data\[0\] is on the east edge, planned west" $(HANDOFF_SELFTEST)/moved.log
	@grep "^handoff: FAIL dpdc_chan at SS" $(HANDOFF_SELFTEST)/moved.log
	@echo "selftest: dpdc_chan views with obs_pop removed from the SS Liberty"
	@rm $(HANDOFF_SELFTEST)/removed/dpdc_chan_SS.lib
	@awk '/pin\("obs_pop"\)/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } \
	  { print }' $(HANDOFF_VIEWS)/dpdc_chan/dpdc_chan_SS.lib > $(HANDOFF_SELFTEST)/removed/dpdc_chan_SS.lib
	@! LEVEL=dpdc_chan CORNER=SS VIEWS=$(HANDOFF_SELFTEST)/removed REPORT=$(HANDOFF_SELFTEST)/removed.rpt \
	  $(HANDOFF_OPENROAD) scripts/checks/handoff_views.tcl > $(HANDOFF_SELFTEST)/removed.log 2>&1
	@grep "^handoff: port obs_pop is missing from the Liberty" $(HANDOFF_SELFTEST)/removed.log
	@grep "^handoff: FAIL dpdc_chan at SS" $(HANDOFF_SELFTEST)/removed.log
	@echo "selftest: PASS the hand-off check failed on both bad views"
