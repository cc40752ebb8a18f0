import datetime
import hashlib
import os
import pathlib
import subprocess
import sys

SESSION = pathlib.Path(__file__).with_name("measure_session.tcl")


def run_session(out, script_text, log_name, settings=None):
    """Runs a layout session (the command in LAYOUT_SESSION, which takes OpenROAD's Tcl) on the given
    script text with extra environment settings; exits on any fault."""
    command = os.environ.get("LAYOUT_SESSION", "").split()
    if not command:
        sys.exit(f"{log_name}: LAYOUT_SESSION names no command to run the session")
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    script = out / f"{log_name}.tcl"
    script.write_text(script_text + "\n")
    environment = dict(os.environ, **(settings or {}))
    log = out / f"{log_name}.log"
    with log.open("w") as stream:
        result = subprocess.run(command + [str(script)], stdout=stream,
                                stderr=subprocess.STDOUT, env=environment, timeout=3600)
    if result.returncode != 0 or "Error" in log.read_text():
        sys.exit(f"{log_name}: the layout session failed, see {log}")


def measure(def_file, sdc, out, body, log_name, corner="SS"):
    """Runs a layout session on a routed DEF with extracted parasitics at one corner and the given Tcl
    body; exits on any fault."""
    for path in (def_file, sdc, SESSION):
        if not pathlib.Path(path).is_file():
            sys.exit(f"{log_name}: missing input {path}")
    settings = {"MEASURE_DEF": str(def_file), "MEASURE_SDC": str(sdc), "MEASURE_OUT": str(out),
                "MEASURE_CORNER": corner}
    run_session(out, f"source {SESSION.resolve()}\n{body}", log_name, settings)


def provenance(script, inputs):
    """Lines for the top of a report: the script, each input file with its date and digest, and the
    repository's commit with any tracked file that differs from it."""
    lines = [f"Written by {script}"]
    for path in inputs:
        path = pathlib.Path(path)
        if not path.is_file():
            lines.append(f"  from {path} (missing)")
            continue
        digest = hashlib.sha256()
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        date = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
        lines.append(f"  from {path}, {date:%Y-%m-%d %H:%M} UTC, sha256 {digest.hexdigest()[:16]}")
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.split("\n")
    changed = sorted(line[3:] for line in changed if line.strip())
    state = f", work tree differs in {', '.join(changed)}" if changed else ", clean work tree"
    lines.append(f"  repository at commit {commit or 'unknown'}{state}")
    return lines
