# Saves a picture of a database: env ODB, PNG and optional SCALE (um per pixel).
read_db $::env(ODB)

set scale 1.0
if {[info exists ::env(SCALE)]} {
    set scale $::env(SCALE)
}

# Supply straps hide the placement, so only signal layers are drawn.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution $scale $::env(PNG)
