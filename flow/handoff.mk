# HAND-OFF
# The views of the last ECO round's layout under the names that the integrator receives. Both netlists are
# written from its database, and the SDC of each mode and corner has its port delays resolved to numbers.
# Each hand-off SDC is timed against the sign-off SDC on the same layout, and the target fails where a
# slack differs by more than 1 ps. Every step runs again on each call. make handoff then runs the view
# checks, which compare the package with the sign-off report, so it follows make signoff.
HANDOFF_DIR = $(FLOW_PROJECT)/build/handoff
HANDOFF_WORK = $(FLOW_PROJECT)/build/handoff_work
HANDOFF_VARIANT = $(notdir $(FLOW_FINAL))
HANDOFF_LOGS = $(subst /results/,/logs/,$(FLOW_FINAL))
HANDOFF_MODES = func shift
HANDOFF_COPIED = ouse_acq.gds ouse_acq.lef $(foreach corner,$(FLOW_VIEW_CORNERS),ouse_acq_$(corner).lib ouse_acq_$(corner).spef)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(FLOW_VIEW_CORNERS),ouse_acq_$(mode)_$(corner).sdc))
HANDOFF_FILES = $(HANDOFF_COPIED) ouse_acq.v ouse_acq_pg.v ouse_acq_spares.txt $(HANDOFF_SDC)
HANDOFF_RUN = cd $(FLOW_PROJECT) && $(ORFS) FLOW_VARIANT=$(HANDOFF_VARIANT) run HANDOFF_DIR=$(HANDOFF_DIR) \
  HANDOFF_WORK=$(HANDOFF_WORK)

.PHONY: handoff handoff-package
handoff: handoff-package
	$(MAKE) --no-print-directory check-views

handoff-package: eco
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) && mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cd $(FLOW_FINAL)/views && cp $(HANDOFF_COPIED) $(HANDOFF_DIR)
	$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist > /dev/null \
	  || { tail -n 20 $(HANDOFF_LOGS)/handoff_netlist.log; exit 1; }
	test -s $(HANDOFF_DIR)/ouse_acq.v && test -s $(HANDOFF_DIR)/ouse_acq_pg.v
	$(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_SCRIPTS)/spare_list.tcl RUN_LOG_NAME_STEM=spare_list > /dev/null \
	  || { tail -n 20 $(HANDOFF_LOGS)/spare_list.log; exit 1; }
	test -s $(HANDOFF_DIR)/ouse_acq_spares.txt
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(FLOW_VIEW_CORNERS); do \
	    for step in write check; do \
	      stem=handoff_sdc_$${step}_$${mode}_$${corner}; \
	      echo "handoff: SDC $$step, mode $$mode, $$corner corner"; \
	      $(HANDOFF_RUN) RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_sdc.tcl RUN_LOG_NAME_STEM=$$stem \
	        HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_STEP=$$step > /dev/null \
	        || { grep -v '^\[' $(HANDOFF_LOGS)/$$stem.log | tail -n 5; status=1; break; }; \
	    done; \
	    test -s $(HANDOFF_DIR)/ouse_acq_$${mode}_$${corner}.sdc || status=1; \
	  done; \
	done; \
	for report in $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(FLOW_VIEW_CORNERS),$(HANDOFF_WORK)/sdc_$(mode)_$(corner).txt)); do \
	  tail -n 1 $$report 2>/dev/null || { echo "FAIL no comparison $$report"; status=1; }; \
	done; \
	exit $$status
	@commit=$$(git -C $(FLOW_PROJECT) rev-parse HEAD) && changes=$$(git -C $(FLOW_PROJECT) status --porcelain) \
	&& database=$$(sha256sum < $(FLOW_FINAL)/6_final.odb | cut -c1-64) && cd $(HANDOFF_DIR) && { \
	  echo "ouse_acq hard macro views"; \
	  echo "commit $$commit"; \
	  if [ -z "$$changes" ]; then echo "tree clean"; else echo "tree with local changes:"; echo "$$changes" | sed 's/^/  /'; fi; \
	  echo "run flow variant $(HANDOFF_VARIANT), $(patsubst $(FLOW_PROJECT)/%,%,$(FLOW_FINAL))"; \
	  echo "database $$database 6_final.odb"; \
	  echo; \
	  printf '%-64s %12s %s\n' sha256 bytes file; \
	  for file in $(HANDOFF_FILES); do \
	    test -s $$file || exit 1; \
	    printf '%-64s %12d %s\n' $$(sha256sum $$file | cut -c1-64) $$(stat -c %s $$file) $$file || exit 1; \
	  done; \
	} > manifest.txt
	@echo "handoff: $(words $(HANDOFF_FILES)) files and manifest.txt in $(HANDOFF_DIR)"
