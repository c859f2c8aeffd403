# Sorong-PCL sign-off, variants base, eco and fix
include = ["signoff/sorong_pcl.limits.toml", "signoff/block.toml", "signoff/$variant.toml"]
name = "sorong_pcl-$variant"

# Twelve SRAMs on a 4.4 mm2 die: the decks and the gate-level runs take longer
patience = 3

[vars]
variant = "base"
