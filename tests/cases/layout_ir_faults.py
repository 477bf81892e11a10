# ==========================================================================
# layout_ir_faults.py
# Sign-off reports whose IR drops break the sum
# ==========================================================================

# The ir part of sign-off's report.json, worded as that command words it.
# The drops in over/ add up to 2.04% on VDD, and in no_ir/ the partition's
# ir check was not run.

import json
import os
import sys

folder = sys.argv[1]
SUPPLY_MV = 700.0


def report(name, limit, drops, with_ir=True):
    items = []
    for rail, share in drops.items():
        status = "pass" if share <= limit else "fail"
        items.append({"name": f"drop/{rail}", "status": status,
                      "text": f"{share:.5g} % (at most {limit:.5g}), {share * SUPPLY_MV / 100:.3g} mV at "
                              f"u_cell/{rail} (10.5, 20.5)"})
    checks = {}
    if with_ir:
        checks["ir"] = {"status": "fail" if any(item["status"] == "fail" for item in items) else "pass",
                        "seconds": 1.0, "items": items, "notes": [],
                        "figures": {"ir_drop_pct": {"value": max(drops.values()), "recorded": False, "scale": None}}}
    return {"name": name, "top": name, "verdict": "FAIL", "not_run": [] if with_ir else ["ir"], "checks": checks}


def write(case, name, content):
    os.makedirs(os.path.join(folder, case), exist_ok=True)
    with open(os.path.join(folder, case, f"{name}.json"), "w") as stream:
        json.dump(content, stream, indent=1)


write("over", "stream_checker", report("stream_checker", 0.3, {"VDD": 0.28, "VSS": 0.21}))
write("over", "tag_checker", report("tag_checker", 1.7, {"VDD": 1.76, "VSS": 1.35}))
write("no_ir", "stream_checker", report("stream_checker", 0.3, {"VDD": 0.28, "VSS": 0.21}, with_ir=False))
write("no_ir", "tag_checker", report("tag_checker", 1.7, {"VDD": 1.52, "VSS": 1.35}))
