# Error interrupt, a metal-only ECO on the 1.25 GHz grade: the grade's limits and goals, unchanged
include = "signoff/chest_fast.limits.toml"
