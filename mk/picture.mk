# LAYOUT PICTURES
PICTURE_DEF ?= $(PLACE_DEF)
PICTURE ?= $(BUILD)/pictures/placed.png

.PHONY: picture
picture: $(PICTURE)

$(PICTURE): $(PICTURE_DEF) flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) ROP_PICTURE_DEF=$(PICTURE_DEF) ROP_PICTURE=$@ \
	  openroad -exit flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -n 20 $(@D)/picture.log; exit 1; }
	test -s $@
