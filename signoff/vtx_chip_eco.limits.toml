# vtx_chip_eco, the chip after the late change, with the limits of the signed-off chip
include = "signoff/vtx_chip.limits.toml"
