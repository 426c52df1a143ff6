# Sourced by scripts outside tools/ that run the four-state simulator through
# tools/bench.mk: the folder of its results under BENCH_BUILD, and a test for
# an assertion that failed in a given scope.

four_state_folder=poppy

# Exit 0 when log $1 holds a failed assertion in scope $2, as the
# simulator's own report or as the assertion's $error line
four_state_fired() {
  grep -A1 'ProcAssertFail' "$1" | grep -q "Scope: $2\$" || grep -q "^ERROR: [^ ]*: $2: " "$1"
}
