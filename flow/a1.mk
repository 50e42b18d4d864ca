A1_PATCH := eco/silba_cci_a1.patch
A1_JSON := eco/silba_cci_a1.json
A1_DIR := build/a1
A1_FLOW_DIR := build/flow_a1

.PHONY: a1-rtl a1-rtl-bad a1-synth

a1-rtl: $(A1_DIR)/rtl.done

# patch applied to a copy of rtl/ in folder $(1)
# a hunk that needs an offset or fuzz fails like a rejected one, so the copy is exactly the one the patch was
# made against
A1_APPLY = patch -d $(1) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -r - < $(A1_PATCH) \
	> $(1)/patch.log 2>&1 && ! grep -qE 'Hunk|offset|fuzz' $(1)/patch.log

$(A1_DIR)/rtl.hash: FORCE
	@scripts/stamp.sh $@ $(A1_PATCH) $(sort $(wildcard rtl/*))

$(A1_DIR)/rtl.done: $(A1_DIR)/rtl.hash
	rm -rf $(A1_DIR)/rtl $@
	mkdir -p $(A1_DIR)
	cp -r rtl $(A1_DIR)/rtl
	$(call A1_APPLY,$(A1_DIR)) || (cat $(A1_DIR)/patch.log; echo "the A1 patch does not apply exactly to rtl/"; exit 1)
	touch $@

# one bad input of the patch step: $(1) is the copy's name, $(2) the sed script that changes its
# cci_sample_path.v, $(3) what the copy holds
define a1_bad_case
	rm -rf $(A1_DIR)/bad/$(1)
	mkdir -p $(A1_DIR)/bad/$(1)
	cp -r rtl $(A1_DIR)/bad/$(1)/rtl
	sed -i '$(2)' $(A1_DIR)/bad/$(1)/rtl/cci_sample_path.v
	@if $(call A1_APPLY,$(A1_DIR)/bad/$(1)); then echo "the A1 patch applied to $(3)"; exit 1; fi
	@echo "the A1 patch is refused by $(3)"
endef

# the patch step must fail on a copy with one context line changed, and on one with a line added above the hunks
a1-rtl-bad:
	$(call a1_bad_case,context,s/out_data <= cleaned;/out_data <= cleaned ;/,the copy with a changed context line)
	$(call a1_bad_case,offset,1s/^/\n/,the copy with a line added)

# synthesis of the patched RTL, with the synthesis stage of revision A0 in a folder of its own
# FLOW_DIR given on the command line also reaches the synthesis report through the environment
a1-synth: a1-rtl
	$(MAKE) FLOW_DIR=$(A1_FLOW_DIR) DESIGN_JSON=$(A1_JSON) VIEWS_DIR=$(CURDIR)/$(A1_FLOW_DIR)/views \
		$(A1_FLOW_DIR)/synth.odb
