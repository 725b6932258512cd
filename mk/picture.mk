# LAYOUT PICTURES
PICTURE_DEF ?= $(PLACE_DEF)
PICTURE ?= $(BUILD)/pictures/placed.png

.PHONY: picture pictures-final
picture: $(PICTURE)

$(PICTURE): $(PICTURE_DEF) flow/picture.tcl
	$(call draw_picture,$(PICTURE_DEF),placed)

pictures-final: $(BUILD)/pictures/placed.png $(BUILD)/pictures/routed.png $(BUILD)/pictures/congestion.png

$(BUILD)/pictures/routed.png: $(FINAL_DEF) flow/picture.tcl
	$(call draw_picture,$(FINAL_DEF),routed)

$(BUILD)/pictures/congestion.png: $(FINAL_DEF) flow/picture.tcl
	$(call draw_picture,$(FINAL_DEF),congestion)

# $(call draw_picture,DEF,KIND)
define draw_picture
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) ROP_PICTURE_DEF=$(1) ROP_PICTURE_KIND=$(2) ROP_PICTURE=$@ \
	  openroad -exit flow/picture.tcl > $(@D)/$(2).log 2>&1 || { tail -n 20 $(@D)/$(2).log; exit 1; }
	test -s $@
endef
