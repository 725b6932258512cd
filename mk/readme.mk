# README PICTURE
# The routed base of the standard grade's current layout, committed as doc/images/rop_ready_routed.png. The
# target draws it from a finished build (make ready-layout-all, whose folder mk/ready.mk names after this file is
# read) and builds nothing itself.
README_PICTURE := doc/images/rop_ready_routed.png

.PHONY: readme-picture
readme-picture: $(README_PICTURE)

# The viewer writes an 800 px RGBA image of about 800 kB. A 64-color palette keeps every layer's color and brings
# it near 150 kB. The date chunks are left out, so the same DEF gives the same file.
$(README_PICTURE): build/$(TOP)_ready_spare/final/$(TOP).def flow/picture.tcl mk/readme.mk
	mkdir -p $(@D)
	work=$$(mktemp -d); \
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$work ROP_PICTURE_DEF=$< ROP_PICTURE_KIND=routed \
	  ROP_PICTURE=$$work/routed.png openroad -exit flow/picture.tcl > $$work/routed.log 2>&1 \
	  || { tail -n 20 $$work/routed.log; rm -rf $$work; exit 1; }; \
	convert $$work/routed.png -alpha off -dither None -colors 64 -strip -define png:exclude-chunks=date,time png8:$@; \
	rm -rf $$work
	test -s $@
