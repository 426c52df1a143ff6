# Memory self-test in the compact derivative: every limit and goal of the
# compact derivative, and the length of a test of all seven memories
include = "signoff/chest_compact.limits.toml"

# March C- with two backgrounds on all seven memories: 2 x 10 x 256 operations,
# in one group or in two, with the command and result pipelines
[[goal]]
figure = "bench_mbist_cycles"
max = 12000
