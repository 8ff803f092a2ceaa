# vtx_chip_metal, the late-change chip after the metal-only change, with the limits of the signed-off chip
include = "signoff/vtx_chip.limits.toml"
