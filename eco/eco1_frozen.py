#!/usr/bin/env python3
# Checks that signoff/bse_eco1.toml's frozen.except names exactly the start
# cells that the netlist stage removed, and the register it added; with
# --write, rewrites the list from the stage's report.
import re
import sys
import tomllib

CONFIG = "signoff/bse_eco1.toml"


def stage_changes(report_path):
    names = []
    for line in open(report_path):
        match = re.match(r"\s+removed (\S+) \S+$", line) or re.match(r"register (?:removed|added): (\S+)", line)
        if match:
            names.append(match.group(1).replace("\\", ""))
    if not names:
        raise SystemExit(f"eco1_frozen: {report_path} lists no removed or added cell")
    return names


def main():
    write = "--write" in sys.argv
    arguments = [argument for argument in sys.argv[1:] if argument != "--write"]
    if len(arguments) != 1:
        raise SystemExit("usage: eco1_frozen.py [--write] NETLIST_REPORT")
    changes = stage_changes(arguments[0])
    text = open(CONFIG).read()
    listed = tomllib.loads(text)["frozen"]["except"]
    if write:
        body = ",\n".join(f'  "{name}"' for name in changes)
        start = text.find("\nexcept = [")
        end = text.find("\nreason = ", start)
        if start < 0 or end < 0:
            raise SystemExit(f"eco1_frozen: no except list followed by a reason in {CONFIG}")
        text = text[:start] + f"\nexcept = [\n{body},\n]" + text[end:]
        if tomllib.loads(text)["frozen"]["except"] != changes:
            raise SystemExit("eco1_frozen: the rewritten list does not read back")
        open(CONFIG, "w").write(text)
        print(f"eco1_frozen: {CONFIG} lists {len(changes)} cells")
        return
    missing = sorted(set(changes) - set(listed))
    extra = sorted(set(listed) - set(changes))
    if missing or extra:
        print(f"eco1_frozen FAIL: {len(missing)} changed cells not listed ({' '.join(missing[:10])}), "
              f"{len(extra)} listed cells not changed ({' '.join(extra[:10])}); "
              f"run eco/eco1_frozen.py --write {arguments[0]} if the change is meant")
        sys.exit(1)
    print(f"eco1_frozen PASS: {len(listed)} cells listed, as the netlist stage changed them")


if __name__ == "__main__":
    main()
