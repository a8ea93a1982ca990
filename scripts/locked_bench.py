#!/usr/bin/env python3
"""Write a configuration of an ECO level whose bench is the committed one, for its runs on the changed netlists."""
import argparse
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="an ECO level, such as cluster_eco1")
    parser.add_argument("--base", required=True, help="design file of the frozen level, whose bench is taken")
    parser.add_argument("--out", required=True, help="folder under the project's root for the design file and configuration")
    options = parser.parse_args()

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    config = (ROOT / "signoff" / f"{options.level}.toml").read_text()
    design_line = next(line for line in config.splitlines() if line.startswith("design = "))
    eco_design = json.loads((ROOT / json.loads(design_line.split("=", 1)[1])).read_text())
    base = json.loads((ROOT / options.base).read_text())
    eco_design["bench"] = base["bench"]
    design_file = out / f"{options.level}.json"
    design_file.write_text(json.dumps(eco_design, indent=2) + "\n")
    config = config.replace(design_line, f'design = "{design_file}"')
    (out / f"{options.level}.toml").write_text(config)
    print(f"{out / options.level}.toml: the bench of {options.base} on the RTL of {design_line.split('=', 1)[1].strip()}")


if __name__ == "__main__":
    main()
