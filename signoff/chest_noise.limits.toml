# Noise report ECO: the block limits and goals, unchanged
include = "signoff/chest.limits.toml"
