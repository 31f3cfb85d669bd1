# Pictures of revision C's change
# The voxel partition of revision C, whole and close to the change, with the spare
# gates that it uses and their nets highlighted.

.PHONY: pictures-revc
pictures-revc: doc/images/voxel_revc.png

doc/images/voxel_revc.png: build/revc/voxel/final.def flow/eco/picture_revc.tcl
	@mkdir -p build/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/revc/voxel/final.def PICTURE_PNG=build/pictures/voxel_revc.png \
	  PICTURE_CLOSE_PNG=build/pictures/voxel_revc_close.png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  PICTURE_HEIGHT=$(PICTURE_HEIGHT) PICTURE_LEFS="$(KIT_LEFS)" $(OPENROAD) -exit -no_init flow/eco/picture_revc.tcl
	$(CONVERT) build/pictures/voxel_revc.png -resize '$(PICTURE_WIDTH)x$(PICTURE_HEIGHT)>' -strip -colors 64 PNG8:$@
	$(CONVERT) build/pictures/voxel_revc_close.png -resize '$(PICTURE_WIDTH)x$(PICTURE_HEIGHT)>' -strip -colors 64 \
	  PNG8:doc/images/voxel_revc_close.png
	@echo "picture: $@ is $$(stat -c %s $@) bytes"
