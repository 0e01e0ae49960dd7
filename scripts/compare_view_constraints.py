import argparse
import math
import sys

SUMMARY = ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns")


def read_table(file_name):
    """Summary figures and the port lines of scripts/port_table.tcl."""
    summary, ports = {}, {}
    for line in open(file_name):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "port":
            values = {}
            for field in fields[3:]:
                key, value = field.split("=")
                values[key] = float(value)
            ports[fields[1]] = values
        elif len(fields) == 2:
            summary[fields[0]] = float(fields[1])
        else:
            raise ValueError(f"{file_name}: line not understood: {line.strip()}")
    return summary, ports


def read_flow(file_name):
    figures = {}
    for line in open(file_name):
        fields = line.split()
        if len(fields) == 2 and fields[0] in SUMMARY:
            figures[fields[0]] = float(fields[1])
    return figures


def difference(first, second):
    if math.isinf(first) or math.isinf(second):
        return 0.0 if first == second else math.inf
    return abs(first - second)


def compare(name, flow_file, session_file, delivered_file, tolerance):
    failures = []
    flow = read_flow(flow_file)
    session_summary, session_ports = read_table(session_file)
    delivered_summary, delivered_ports = read_table(delivered_file)
    for key in SUMMARY:
        if key not in flow or key not in delivered_summary:
            failures.append(f"{name} {key}: missing from {flow_file if key not in flow else delivered_file}")
            continue
        gap = difference(flow[key], delivered_summary[key])
        if gap > tolerance:
            failures.append(f"{name} {key}: flow {flow[key]:.3f}, delivered {delivered_summary[key]:.3f}")

    # every signal port, at both edges, early and late
    worst = (0.0, "-")
    signal_ports = [port for port, values in session_ports.items()
                    if not all(math.isinf(value) for value in values.values()) or port in delivered_ports]
    for port in sorted(signal_ports):
        if port not in delivered_ports:
            failures.append(f"{name} {port}: not in the delivered netlist's timing")
            continue
        for key, value in session_ports[port].items():
            if not key.startswith("slack_"):
                continue
            if key not in delivered_ports[port]:
                failures.append(f"{name} {port} {key}: missing from {delivered_file}")
                continue
            gap = difference(value, delivered_ports[port][key])
            if gap > worst[0]:
                worst = (gap, f"{port} {key}")
            if gap > tolerance:
                failures.append(f"{name} {port} {key}: flow {value:.4f}, delivered {delivered_ports[port][key]:.4f}")
    for port in sorted(set(delivered_ports) - set(session_ports)):
        failures.append(f"{name} {port}: only in the delivered netlist's timing")
    row = (name, flow.get("setup_wns_ns", math.nan), delivered_summary.get("setup_wns_ns", math.nan),
           flow.get("hold_wns_ns", math.nan), delivered_summary.get("hold_wns_ns", math.nan), worst)
    return row, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--delivered", help="timing under another SDC, for a single case")
    parser.add_argument("cases", nargs="+", help="MODE_CORNER")
    arguments = parser.parse_args()
    if arguments.delivered and len(arguments.cases) != 1:
        parser.error("--delivered takes a single case")

    rows, failures = [], []
    for name in arguments.cases:
        flow_file = f"{arguments.build}/timing/{name}.txt"
        session_file = f"{arguments.build}/view_constraints/{name}.ports.txt"
        delivered_file = arguments.delivered or f"{arguments.build}/view_constraints/{name}.check.txt"
        try:
            row, found = compare(name, flow_file, session_file, delivered_file, arguments.tolerance)
        except (OSError, ValueError) as error:
            failures.append(f"{name}: {error}")
            continue
        rows.append(row)
        failures.extend(found)

    print(f"{'case':<12} {'setup flow':>10} {'delivered':>10} {'hold flow':>10} {'delivered':>10} {'port slack gap':>15}  worst port")
    for name, setup_flow, setup_delivered, hold_flow, hold_delivered, (gap, where) in rows:
        where = where if gap >= 0.5e-4 else "-"
        print(f"{name:<12} {setup_flow:>10.3f} {setup_delivered:>10.3f} {hold_flow:>10.3f} {hold_delivered:>10.3f} {gap:>15.4f}  {where}")
    for failure in failures:
        print(f"FAIL view constraints: {failure}")
    if failures:
        return 1
    print(f"PASS view constraints: {len(rows)} cases within {arguments.tolerance} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
