# Views for chip integration, from each level's final database and its sign-off run

HANDOFF := build/handoff
HANDOFF_RUN ?= $(shell git rev-parse --short HEAD)
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads 4
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift mbist

# Sign-off writes its own parasitics, one file a corner, named by the kit's corner codes
SIGNOFF_PARASITICS_ste_way ?= build/signoff/ste_way/parasitics
SIGNOFF_PARASITICS_ste ?= build/signoff/ste/parasitics
SPEF_CODE_slow := SS
SPEF_CODE_fast := FF
SPEF_CODE_typical := TT

# Views written here; a level with views of its own in the flow (the way)
# ships those: its abstract, which the top was built on, and its models at the
# 50 ps clock edge, which the top's ECO stage and sign-off read (flow/views.tcl)
HANDOFF_WRITE_ste_way := netlist
HANDOFF_WRITE_ste := lef netlist $(HANDOFF_CORNERS)

# Each view of level $(1) and the file it came from
handoff_model_from = $(if $(VIEWS_$(1)),$(FLOW_BUILD)/$(1)/views/$(1)_$(2)_clk50.lib,$(FLOW_BUILD)/$(1)/6_final.odb+$(SIGNOFF_PARASITICS_$(1))/$(SPEF_CODE_$(2)).spef)
handoff_entries = $(1).gds=$(FLOW_BUILD)/$(1)/6_final.gds \
  $(1).lef=$(if $(VIEWS_$(1)),$(FLOW_BUILD)/$(1)/views/$(1).lef,$(FLOW_BUILD)/$(1)/6_final.odb) \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib=$(call handoff_model_from,$(1),$(corner))) \
  $(1).v=$(FLOW_BUILD)/$(1)/6_final.v \
  $(1)_pg.v=$(FLOW_BUILD)/$(1)/6_final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef=$(SIGNOFF_PARASITICS_$(1))/$(SPEF_CODE_$(corner)).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc=constraints/$(1)_$(mode).sdc)

# The folder is emptied first, so that a failed run leaves no MANIFEST.txt
# beside views of an older one
$(addprefix handoff-,$(FLOW_LEVELS)): handoff-%: $(FLOW_BUILD)/%/6_final.gds $(VIEWS_ste_way) $(MODELS_ste_way)
	@$(foreach corner,$(HANDOFF_CORNERS),test -s $(SIGNOFF_PARASITICS_$*)/$(SPEF_CODE_$(corner)).spef \
	  || { echo "handoff: $* SPEF $(corner) missing: no $(SIGNOFF_PARASITICS_$*)/$(SPEF_CODE_$(corner)).spef, which the sign-off run writes (make signoff)"; exit 1; };)
	@rm -rf $(HANDOFF)/$* $(HANDOFF)/work/$*
	@mkdir -p $(HANDOFF)/$* $(HANDOFF)/work/$*

	@echo "handoff: $* gds"
	@cp $(FLOW_BUILD)/$*/6_final.gds $(HANDOFF)/$*/$*.gds
	@klayout -zz -r flow/handoff_gds.py -rd gds=$(HANDOFF)/$*/$*.gds -rd top=$* \
	  -rd blocks="$(foreach block,$(BLOCKS_$*),$(block)=$(FLOW_BUILD)/$(block)/6_final.gds)" \
	  -rd cells=$(HANDOFF)/work/$*/gds_cells.txt > $(HANDOFF)/work/$*/gds.log 2>&1 \
	  || { cat $(HANDOFF)/work/$*/gds.log; echo "handoff: $* GDS failed its check, log in $(HANDOFF)/work/$*/gds.log"; exit 1; }
	@tail -n 1 $(HANDOFF)/work/$*/gds.log

	$(if $(VIEWS_$*),@cp $(FLOW_BUILD)/$*/views/$*.lef $(HANDOFF)/$*/)
	$(if $(VIEWS_$*),@$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_model_from,$*,$(corner)) $(HANDOFF)/$*/$*_$(corner).lib &&) true)
	@for view in $(HANDOFF_WRITE_$*); do \
	  echo "handoff: $* $$view"; \
	  LEVEL=$* STAGE_DIR=$(FLOW_BUILD)/$* HANDOFF_DIR=$(HANDOFF)/$* WORK_DIR=$(HANDOFF)/work/$* \
	    PARASITICS_DIR=$(SIGNOFF_PARASITICS_$*) BLOCKS="$(BLOCKS_$*)" VIEW=$$view \
	    $(HANDOFF_OPENROAD) flow/handoff_views.tcl > $(HANDOFF)/work/$*/$$view.log 2>&1 \
	    || { tail -20 $(HANDOFF)/work/$*/$$view.log; echo "handoff: $* view $$view not written, log in $(HANDOFF)/work/$*/$$view.log"; exit 1; }; \
	done
	@grep -q '\.spef line [0-9]' $(HANDOFF)/work/$*/*.log; \
	if [ $$? -ne 1 ]; then \
	  grep -h -m 5 '\.spef line [0-9]' $(HANDOFF)/work/$*/*.log; \
	  echo "handoff: $* SPEF does not match the final database, or its logs could not be read"; exit 1; \
	fi

	@cp $(FLOW_BUILD)/$*/6_final.v $(HANDOFF)/$*/$*.v
	@$(foreach corner,$(HANDOFF_CORNERS),cp $(SIGNOFF_PARASITICS_$*)/$(SPEF_CODE_$(corner)).spef $(HANDOFF)/$*/$*_$(corner).spef &&) true
	@for mode in $(HANDOFF_MODES); do \
	  python3 flow/handoff_sdc.py constraints/$*_$$mode.sdc $(HANDOFF)/$*/$*_$$mode.sdc \
	    || { echo "handoff: $* SDC $$mode not written"; exit 1; }; \
	done

	@python3 flow/handoff_manifest.py $(HANDOFF)/$* $(HANDOFF_RUN) $(call handoff_entries,$*)

handoff: $(addprefix handoff-,$(FLOW_LEVELS))

.PHONY: handoff $(addprefix handoff-,$(FLOW_LEVELS))
