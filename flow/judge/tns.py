import argparse
import shutil
import sys
from pathlib import Path

import judge


def main():
    parser = argparse.ArgumentParser(prog="tns")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("-D", dest="define", action="append", default=[])
    args = parser.parse_args()
    out = Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    runner = judge.Judge(argparse.Namespace(out=str(out), threads=args.threads, sdc=args.sdc, signoff=args.signoff,
                                            define=args.define, label="noise"))
    runner.work = out
    try:
        data, folder = runner.signoff("timing", Path(args.odb).resolve(), None, ["timing"])
        view = judge.timing_view(data, folder)
    except judge.Unmeasured as problem:
        print(f"tns: not measured: {problem}")
        return 1
    totals = judge.totals(view)
    print(f"setup_wns_ns {totals['setup_wns_ns']:.6f}")
    print(f"setup_tns_ns {totals['setup_tns_ns']:.6f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
