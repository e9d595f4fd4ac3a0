import argparse
import json


def main():
    parser = argparse.ArgumentParser(description="Point a copy of design.json at sources below a folder.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--root", required=True, help="folder of the patched bench")
    parser.add_argument("--rtl-root", help="folder of the RTL, by default the bench's")
    parser.add_argument("--run", help="plusargs of the one bench run to keep")
    parser.add_argument("--period", type=float, help="clk_core period in ns, passed to every bench run too")
    parser.add_argument("--sdc", nargs="+", help="constraint files of the layout flow")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    rtl_root = args.root if args.rtl_root is None else args.rtl_root
    design["files"] = [f"{rtl_root}/{name}" if rtl_root else name for name in design["files"]]
    design["bench"]["files"] = [f"{args.root}/{name}" for name in design["bench"]["files"]]
    if args.run:
        design["bench"]["plusargs"] = [args.run]
    if args.period:
        for clock in design["clocks"]:
            if clock["port"] == "clk_core":
                clock["period_ns"] = args.period
                clock["target_ns"] = args.period
        design["bench"]["plusargs"] = [f"{run} +period_ns={args.period}" for run in design["bench"]["plusargs"]]
    if args.sdc:
        design["flow"]["sdc"] = args.sdc
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
