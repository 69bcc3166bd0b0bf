"""Settings of the flow's configuration files, as make reads them."""

import os
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REFERENCE = re.compile(r"\$\((\w+)\)")


def settings_file():
    return Path(os.environ.get("STAB_CONFIG") or ROOT / "flow/config.mk")


def assignments(path, values):
    for line in re.sub(r"\\\n\s*", " ", Path(path).read_text()).splitlines():
        if line.lstrip().startswith("#"):
            continue
        include = re.match(r"\s*-?include\s+(\S+)\s*$", line)
        if include:
            name = include[1].replace("$(STAB_ROOT)", str(ROOT))
            assignments(name if os.path.isabs(name) else Path(path).parent / name, values)
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match[1]] = match[2]


def read_settings(path=None):
    """Assignments of a make file and the files it includes. A later assignment wins and references are expanded
    once every file is read, as make does for recursive variables; a reference to no setting is left as written."""
    values = {}
    assignments(path or settings_file(), values)

    def expand(value, seen):
        def replace(match):
            name = match[1]
            if name not in values or name in seen:
                return match[0]
            return expand(values[name], seen | {name})
        return REFERENCE.sub(replace, value)

    return {name: expand(value, {name}) for name, value in values.items()}


def functional_constraints(settings=None):
    """The level's functional SDC, as its settings name it in SDC_FILE."""
    value = (read_settings() if settings is None else settings).get("SDC_FILE")
    if not value:
        raise SystemExit(f"{settings_file()} sets no SDC_FILE")
    return Path(value.replace("$(STAB_ROOT)", str(ROOT)))
