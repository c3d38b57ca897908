# =============================================================================
# layout_picture.tcl  -  small picture of a placed layout
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*"          visible false
gui::set_display_controls "Layers/Metal5"     visible true
gui::set_display_controls "Layers/TopMetal1"  visible true
gui::set_display_controls "Instances/*"       visible true
gui::set_display_controls "Nets/*"            visible false
gui::set_display_controls "Misc/Instances/*"  visible true

save_image -resolution 2.2 $::env(PICTURE_PNG)
