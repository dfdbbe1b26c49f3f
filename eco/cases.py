import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import gen_cases


def run_workload34():
    cfg_a = gen_cases.base_config(VTX_COUNT=20)
    cfg_b = gen_cases.base_config(VTX_COUNT=40, S_MIN=0x040)
    run = gen_cases.Run("workload34", 141, cfg_a, cfg_b, figure=True)
    for _ in range(20):
        gen_cases.loaded_frame(run, cfg_a, 34)
    return run


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the ECO revision, in frames of 34 clocks.")
    parser.add_argument("--out", required=True, help="folder that gets one folder for each run")
    parser.add_argument("--testers", type=int, default=gen_cases.testers, help="tester count T of the RTL")
    args = parser.parse_args()

    # the generator writes below its CASES folder and reads the tester count from its own global
    gen_cases.CASES = os.path.abspath(args.out)
    gen_cases.testers = args.testers
    for build in (run_workload34,):
        run = build()
        crossings = run.finish()
        run.write_files(crossings)
        tests = [c.results[0].tests for c in crossings[1:] if not c.decision_lost]
        slots = sorted({c.slot for c in crossings[:-1]})
        print("%-11s %6d clocks %4d crossings  slots %s  tests %d..%d" % (
            run.name, run.now, len(crossings), slots, min(tests), max(tests)))


if __name__ == "__main__":
    main()
