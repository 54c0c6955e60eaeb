# PLACEMENT PICTURE
# Run as: xvfb-run -a openroad -no_init -exit flow/place_image.tcl, with PLACED_ODB and PLACE_IMAGE set.
read_db $::env(PLACED_ODB)
gui::show "source $::env(FLOW_SCRIPTS)/place_view.tcl" false
