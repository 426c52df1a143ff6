#!/usr/bin/env python3
"""The sign-off's fault runs of the self-test are the fault table's cases.

    python3 tests/check_fault_runs.py signoff/chest_mbist.toml tests/cases/mbist_faults.txt
    python3 tests/check_fault_runs.py --plusargs CASE tests/cases/mbist_faults.txt

Each case of the table must stand once among the [[extra_bench]] plusargs, as
+case=NAME followed by its faults' plusargs, and nothing else may stand there.
With --plusargs it prints one case's fault plusargs, which the fault runs of
our own targets pass to the simulators.
"""
import sys
import tomllib


def table_runs(path):
    runs = []
    with open(path) as table:
        for line in table:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            name = fields[0]
            words = [f"+case={name}"]
            for prefix, token in (("fault", fields[2]), ("fault2", fields[9])):
                if token != "none":
                    for item in token.split(","):
                        key, value = item.split("=")
                        words.append(f"+{prefix}_{key}={value}")
            runs.append(" ".join(words))
    return runs


def main():
    if sys.argv[1] == "--plusargs":
        name, table = sys.argv[2], sys.argv[3]
        runs = [run.split()[1:] for run in table_runs(table) if run.split()[0] == f"+case={name}"]
        if len(runs) != 1:
            print(f"no single case {name} in {table}", file=sys.stderr)
            return 1
        print(" ".join(runs[0]))
        return 0
    config, table = sys.argv[1], sys.argv[2]
    with open(config, "rb") as stream:
        benches = tomllib.load(stream).get("extra_bench", [])
    listed = [" ".join(run.split()) for bench in benches if bench.get("top") == "chest_mbist_tb"
              for run in bench.get("plusargs", [])]
    expected = table_runs(table)
    missing = [run for run in expected if run not in listed]
    extra = [run for run in listed if run not in expected]
    repeated = sorted({run for run in listed if listed.count(run) > 1})
    ok = expected and not missing and not extra and not repeated
    print(f"{'PASS' if ok else 'FAIL'} fault runs: {len(listed)} listed, {len(expected)} cases in the table; "
          f"missing {missing}, not in the table {extra}, repeated {repeated}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
