#!/usr/bin/env python3
"""Check the FPGA flow's tool settings against the sign-off rules."""
import re
import subprocess
import sys

MAKEFILE = sys.argv[1] if len(sys.argv) > 1 else "flow/fpga.mk"
VARIABLES = ["SYNTH_SCRIPT", "PACK_ARGS", "PNR_ARGS", "REPORT_ARGS", "NEXTPNR_DEVICE", "FPGA_LPF", "FPGA_TOP",
             "FPGA_SEED_DIR", "CALIBRATION", "BIT_PATCH", "BIT_PACK", "BIT_UNPACK", "BIT_READBACK"]


def expand():
    rules = "\n".join(f"show-{name}: ; @echo '$({name})'" for name in VARIABLES)
    values = {}
    for name in VARIABLES:
        result = subprocess.run(["make", "--no-print-directory", "-f", MAKEFILE, "-f", "-", f"show-{name}"],
                                input=rules, capture_output=True, text=True)
        if result.returncode != 0:
            print(f"FAIL cannot expand {name}: {result.stderr.strip()}")
            return None
        values[name] = " " + result.stdout.strip() + " "
    return values


def main():
    values = expand()
    if values is None:
        print("0 passed, 1 failed")
        return 1
    lpf = values["FPGA_LPF"].strip()
    checks = [
        ("device is LFE5U-85F", "--85k" in values["NEXTPNR_DEVICE"]),
        ("package is CABGA756", "--package CABGA756" in values["NEXTPNR_DEVICE"]),
        ("speed grade 8", "--speed 8" in values["NEXTPNR_DEVICE"]),
        ("constraint file is the committed one", lpf == "constraints/c2c_board.lpf"),
        ("synthesis uses synth_ecp5 -nowidelut", "synth_ecp5 -nowidelut" in values["SYNTH_SCRIPT"]),
        ("synthesis top is the board top", f"-top {values['FPGA_TOP'].strip()}" in values["SYNTH_SCRIPT"]),
    ]
    for stage in ("PACK_ARGS", "PNR_ARGS"):
        args = values[stage]
        checks += [
            (f"{stage} reads the constraint file", f" --lpf {lpf} " in args),
            (f"{stage} targets the device", values["NEXTPNR_DEVICE"].strip() in args),
            (f"{stage} has no allow-fail option", "allow-fail" not in args),
            (f"{stage} has no allow-unconstrained option", "allow-unconstrained" not in args),
            (f"{stage} keeps edge clocks off fabric routing", "allow-fabric-eclk" not in args),
            (f"{stage} does not ignore loops", "ignore-loops" not in args),
            (f"{stage} keeps the relations between clocks", "ignore-rel-clk" not in args),
        ]
    checks += [
        ("place and route writes a timing report", "--report " in values["PNR_ARGS"]),
        ("place and route sets a seed", "--seed " in values["PNR_ARGS"]),
        ("place and route reports per-net timing for the crossing check",
         "--detailed-timing-report" in values["PNR_ARGS"]),
        ("place and route stamps the start of routing and locks the SDRAM pad routes",
         "--pre-route flow/pre_route.py" in values["PNR_ARGS"]),
        ("the seed report reads the run's output, with the nextpnr version", "--sites " in values["REPORT_ARGS"]),
        ("the seed report reads per-net timing for the shortest paths", "--timing " in values["REPORT_ARGS"]),
    ]
    routed_config = f" --input {values['FPGA_SEED_DIR'].strip()}/{values['FPGA_TOP'].strip()}.config "
    image = re.search(r"--bit (\S+)", values["BIT_PACK"])
    unpacked = re.search(r"--textcfg (\S+)", values["BIT_UNPACK"])
    checks += [
        ("no calibration list unless one is given", not values["CALIBRATION"].strip()),
        ("the bitstream is packed from the routed configuration", routed_config in values["BIT_PACK"]),
        ("a calibration list is written into the routed configuration",
         " flow/calibration.py patch " in values["BIT_PATCH"]),
        ("the packed image is unpacked", bool(image and unpacked)
         and f" --input {image.group(1)} " in values["BIT_UNPACK"]),
        ("the lane DEL_VALUE words are read back from the unpacked image", bool(unpacked)
         and " flow/calibration.py readback " in values["BIT_READBACK"]
         and values["BIT_READBACK"].rstrip().endswith(f" {unpacked.group(1)}")),
    ]
    failed = 0
    for name, good in checks:
        print(f"{'PASS' if good else 'FAIL'} {name}")
        failed += not good
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
