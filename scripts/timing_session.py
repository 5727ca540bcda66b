"""OpenROAD sessions for the project's own timing reports, and the raw lines they print."""

import os
import subprocess
from pathlib import Path


class ReportError(Exception):
    """A report that could not be made or read, which counts as a failed check."""


def add_design_arguments(parser):
    parser.add_argument("--def", dest="design", help="routed DEF, or an .odb written by OpenROAD")
    parser.add_argument("--lef", nargs="+", default=[], help="technology LEF first, then cells and SRAMs")
    parser.add_argument("--spef", default="", help="extracted parasitics; without it wires are estimated")
    parser.add_argument("--rc", default="", help="layer RC settings for the estimate")
    parser.add_argument("--work", default="build/checks/raw", help="folder for raw files and logs")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--threads", type=int, default=4)


def check_inputs(arguments, sdc_files, liberty):
    """Every named input must exist before a session starts."""
    if not arguments.design:
        raise ReportError("no design given (--def)")
    if not liberty:
        raise ReportError("no Liberty given")
    if not arguments.design.endswith(".odb") and not arguments.lef:
        raise ReportError("a DEF needs its LEFs (--lef)")
    if not arguments.spef and not arguments.rc:
        raise ReportError("without a SPEF the wire estimate needs --rc")
    named = [arguments.design, *arguments.lef, *liberty, *sdc_files]
    named += [path for path in (arguments.spef, arguments.rc) if path]
    missing = [path for path in named if not Path(path).is_file()]
    if missing:
        raise ReportError("missing input: " + ", ".join(missing))


def run_session(script, raw, arguments, corner, mode, sdc, liberty, settings=None, program=None):
    """One openroad session of script, writing raw; fails on a non-zero exit or an incomplete raw file.
    Settings are further environment variables for the script, and program may name another timer."""
    raw = Path(raw)
    raw.parent.mkdir(parents=True, exist_ok=True)
    raw.unlink(missing_ok=True)
    log = raw.with_suffix(".log")
    environment = dict(os.environ)
    environment.update({
        "CHECK_DEF": arguments.design,
        "CHECK_LEFS": " ".join(arguments.lef),
        "CHECK_LIBS": " ".join(liberty),
        "CHECK_SPEF": arguments.spef,
        "CHECK_RC": arguments.rc,
        "CHECK_SDC": sdc,
        "CHECK_CORNER": corner,
        "CHECK_MODE": mode,
        "CHECK_RAW": str(raw),
    })
    environment.update(settings or {})
    command = [program or arguments.openroad, "-exit", "-no_init", "-threads", str(arguments.threads), str(script)]
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT)
        except OSError as error:
            raise ReportError(f"{command[0]}: {error}")
    if result.returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-15:]
        raise ReportError(f"{mode} at {corner}: {command[0]} exited with {result.returncode}, see {log}\n"
                          + "\n".join(tail))
    return read_raw(raw)


def read_raw(path):
    """The raw file as lists of words; it must end with its 'end' line."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path}: no raw report")
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[-1] != ["end"]:
        raise ReportError(f"{path}: the raw report is incomplete")
    if lines[0][0] != "session" or len(lines[0]) != 5:
        raise ReportError(f"{path}: the raw report has no session line")
    return lines


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is no number")
