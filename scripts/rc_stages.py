#!/usr/bin/env python3
# Stage-by-stage delay, extracted against estimated

import argparse
import re
import sys

PIN_LINE = re.compile(r"^\s*((?:-?[\d.]+\s+)+)([\^v])\s+(\S+)\s+\((.+)\)\s*$")
NET_LINE = re.compile(r"^\s+(\S+) \(net\)\s*$")
VALUE_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.+?)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack")
REQUIRED_LINE = re.compile(r"^\s*(-?[\d.]+)\s+data required time")


def fail(message):
    print(f"rc_stages: {message}", file=sys.stderr)
    sys.exit(1)


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


# Split the file into the reports of each path, by mode and endpoint
def read_reports(path):
    reports = {}
    key = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            if line.startswith("=== "):
                mode, endpoint = line[4:].split(None, 1)
                key = (mode, endpoint.strip())
                reports[key] = []
            elif key is not None:
                reports[key].append(line.rstrip("\n"))
    if not reports:
        fail(f"no path reports in {path}")
    return reports


# Parse one full_clock_expanded report into its clock and data stages
def parse_report(lines, label):
    start = end = None
    for line in lines:
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
    if start is None or end is None:
        fail(f"{label}: no startpoint or endpoint (the estimate found no path through the same pins?)")

    path = {"launch": [], "data": [], "capture": [], "values": {}}
    section = "launch"
    period = None
    for line in lines:
        if "data arrival time" in line:
            section = "capture"
            continue
        match = PIN_LINE.match(line)
        if match:
            numbers = [float(value) for value in match.group(1).split()]
            pin = match.group(3)
            stage = {"pin": pin, "edge": match.group(2), "cell": match.group(4),
                     "slew": numbers[-3], "delay": numbers[-2], "time": numbers[-1],
                     "output": len(numbers) == 5, "cap": numbers[1] if len(numbers) == 5 else None,
                     "fanout": int(numbers[0]) if len(numbers) == 5 else None}
            if len(numbers) not in (3, 5):
                fail(f"{label}: unparsed stage line: {line.strip()}")
            if section == "launch" and path["launch"] and instance_of(path["launch"][-1]["pin"]) == start:
                section = "data"
            path[section].append(stage)
            continue
        match = NET_LINE.match(line)
        if match and path[section]:
            path[section][-1]["net_out"] = match.group(1)
            continue
        match = SLACK_LINE.match(line)
        if match:
            path["values"]["slack"] = float(match.group(1))
            continue
        match = REQUIRED_LINE.match(line)
        if match:
            path["values"]["required"] = float(match.group(1))
            continue
        match = VALUE_LINE.match(line)
        if match:
            delay, time, text = float(match.group(1)), float(match.group(2)), match.group(3)
            if text.startswith("clock ") and "edge" in text and section == "capture":
                period = time
            for name in ("clock uncertainty", "clock reconvergence pessimism", "library setup time"):
                if text.startswith(name):
                    path["values"][name] = delay

    # A startpoint without a clock pin (an input port) has its first stage in the data path
    if not path["data"] and path["launch"]:
        path["data"], path["launch"] = path["launch"], []
    if "slack" not in path["values"] or "required" not in path["values"] or period is None:
        fail(f"{label}: no slack, required time or capture edge")
    capture_pins = [stage for stage in path["capture"] if instance_of(stage["pin"]) == end]
    path["launch_latency"] = path["launch"][-1]["time"] if path["launch"] else 0.0
    path["capture_latency"] = capture_pins[0]["time"] - period if capture_pins else 0.0
    data_start = path["launch"][-1]["time"] if path["launch"] else 0.0
    path["arrival"] = path["data"][-1]["time"]
    path["cell"] = sum(stage["delay"] for stage in path["data"] if stage["output"])
    path["wire"] = sum(stage["delay"] for stage in path["data"] if not stage["output"])
    if abs(path["cell"] + path["wire"] - (path["arrival"] - data_start)) > 0.05 * len(path["data"]) + 0.1:
        fail(f"{label}: the data stages do not add up to the arrival")
    path["start"], path["end"] = start, end
    return path


def main():
    parser = argparse.ArgumentParser(description="Compare extracted and estimated paths stage by stage")
    parser.add_argument("stages", help="RC_STAGES file of scripts/rc_correlate.tcl")
    parser.add_argument("--nets", help="write each data stage's driver, net and figures here (CSV)")
    args = parser.parse_args()

    reports = read_reports(args.stages)
    endpoints = [endpoint for mode, endpoint in reports if mode == "extracted"]
    print(f"Comparing {len(endpoints)} paths")
    columns = {"slack": "Slack", "launch": "Launch", "capture": "Capture", "crpr": "CRPR", "setup": "Setup",
               "cell": "Cell", "wire": "Wire"}
    totals = dict.fromkeys(columns, 0.0)
    rows = []
    print(f"{'Endpoint':<48} " + " ".join(f"{title:>7}" for title in columns.values()))
    for endpoint in endpoints:
        if ("estimated", endpoint) not in reports:
            fail(f"no estimated report of {endpoint}")
        extracted = parse_report(reports[("extracted", endpoint)], f"extracted {endpoint}")
        estimated = parse_report(reports[("estimated", endpoint)], f"estimated {endpoint}")
        pins_extracted = [stage["pin"] for stage in extracted["data"]]
        pins_estimated = [stage["pin"] for stage in estimated["data"]]
        if pins_extracted != pins_estimated:
            fail(f"{endpoint}: the estimated path runs through other pins")
        difference = {
            "slack": estimated["values"]["slack"] - extracted["values"]["slack"],
            "launch": estimated["launch_latency"] - extracted["launch_latency"],
            "capture": estimated["capture_latency"] - extracted["capture_latency"],
            "crpr": estimated["values"].get("clock reconvergence pessimism", 0.0)
            - extracted["values"].get("clock reconvergence pessimism", 0.0),
            "setup": estimated["values"].get("library setup time", 0.0)
            - extracted["values"].get("library setup time", 0.0),
            "cell": estimated["cell"] - extracted["cell"],
            "wire": estimated["wire"] - extracted["wire"],
        }
        # Slack moves with the capture clock, CRPR and the setup term, against the launch and data
        balance = (difference["capture"] + difference["crpr"] + difference["setup"]
                   - difference["launch"] - difference["cell"] - difference["wire"])
        if abs(balance - difference["slack"]) > 0.5:
            fail(f"{endpoint}: the terms add up to {balance:.2f} ps, the slack moved {difference['slack']:.2f} ps")
        for column in columns:
            totals[column] += difference[column]
        print(f"{endpoint[:48]:<48} " + " ".join(f"{difference[column]:>+7.1f}" for column in columns))

        # Pair each driver with the load that the path takes
        for index, (driver, driver_estimated) in enumerate(zip(extracted["data"], estimated["data"])):
            if not driver["output"]:
                continue
            following = extracted["data"][index + 1] if index + 1 < len(extracted["data"]) else None
            following_estimated = estimated["data"][index + 1] if index + 1 < len(estimated["data"]) else None
            rows.append({
                "endpoint": endpoint, "pin": driver["pin"], "cell": driver["cell"], "net": driver.get("net_out", ""),
                "load": following["pin"] if following else "",
                "fanout": driver["fanout"], "cap_extracted": driver["cap"], "cap_estimated": driver_estimated["cap"],
                "slew_extracted": driver["slew"], "slew_estimated": driver_estimated["slew"],
                "cell_extracted": driver["delay"], "cell_estimated": driver_estimated["delay"],
                "wire_extracted": following["delay"] if following else 0.0,
                "wire_estimated": following_estimated["delay"] if following_estimated else 0.0,
            })
    count = len(endpoints)
    print(f"{'Mean (estimated minus extracted, ps)':<48} " + " ".join(
        f"{totals[column] / count:>+7.1f}" for column in columns))

    # Split the data-path difference by stage load
    stages = len(rows)
    cap_extracted = sum(row["cap_extracted"] for row in rows)
    cap_estimated = sum(row["cap_estimated"] for row in rows)
    print(f"Data stages {stages}: load extracted {cap_extracted:.1f} fF, estimated {cap_estimated:.1f} fF "
          f"({cap_estimated / cap_extracted - 1:+.1%})")
    wire_extracted = sum(row["wire_extracted"] for row in rows)
    wire_estimated = sum(row["wire_estimated"] for row in rows)
    print(f"Wire delay of the data stages: extracted {wire_extracted:.1f} ps, estimated {wire_estimated:.1f} ps "
          f"(ratio {wire_extracted / wire_estimated:.2f})")
    if args.nets:
        with open(args.nets, "w") as stream:
            header = list(rows[0].keys())
            stream.write(",".join(header) + "\n")
            for row in rows:
                stream.write(",".join(str(row[column]) for column in header) + "\n")
        print(f"Wrote {stages} data stages to {args.nets}")


if __name__ == "__main__":
    main()
