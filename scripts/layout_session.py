import os
import pathlib
import subprocess
import sys

SESSION = pathlib.Path(__file__).with_name("measure_session.tcl")


def measure(def_file, sdc, out, body, log_name):
    """Runs a layout session (the command in LAYOUT_SESSION, which takes OpenROAD's Tcl) on a routed DEF
    with extracted parasitics and the given Tcl body; exits on any fault."""
    for path in (def_file, sdc, SESSION):
        if not pathlib.Path(path).is_file():
            sys.exit(f"{log_name}: missing input {path}")
    command = os.environ.get("LAYOUT_SESSION", "").split()
    if not command:
        sys.exit(f"{log_name}: LAYOUT_SESSION names no command to run the session")
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    script = out / f"{log_name}.tcl"
    script.write_text(f"source {SESSION.resolve()}\n{body}\n")
    environment = dict(os.environ, MEASURE_DEF=str(def_file), MEASURE_SDC=str(sdc), MEASURE_OUT=str(out))
    log = out / f"{log_name}.log"
    with log.open("w") as stream:
        result = subprocess.run(command + [str(script)], stdout=stream,
                                stderr=subprocess.STDOUT, env=environment, timeout=3600)
    if result.returncode != 0 or "Error" in log.read_text():
        sys.exit(f"{log_name}: the layout session failed, see {log}")
