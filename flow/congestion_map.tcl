# Congestion map

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -resolution 0.32 $::env(REPORTS_DIR)/5_1_grt_congestion.png
gui::set_display_controls "Heat Maps/Routing Congestion" visible false
puts "congestion_map: wrote $::env(REPORTS_DIR)/5_1_grt_congestion.png"
