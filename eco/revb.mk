# Revision B sources

# Revision B is revision A's RTL with the patches of its metal-only changes, so rtl/ keeps revision A.
REVB_DIR     = $(BUILD)/revb
REVB_PATCHES = eco/wse_part_revb.patch eco/wse_top_revb.patch

.PHONY: revb

$(REVB_DIR)/.patched: $(wildcard rtl/*.v) $(REVB_PATCHES)
	@echo "revision B sources in $(REVB_DIR)"
	rm -rf $(REVB_DIR)/rtl
	mkdir -p $(REVB_DIR)
	cp -r rtl $(REVB_DIR)/rtl
	for patch_file in $(REVB_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(REVB_DIR) < $$patch_file || exit 1; \
	done
	touch $@

revb: $(REVB_DIR)/.patched
