include = "signoff/mayon_mmu.limits.toml"

# Disturbance limits of the stepping B ECO on the routed base database
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 1500
