"""Flow settings of one level"""

import fnmatch
import json
import os
import re
import sys


def load(path=None):
    path = path or os.environ["FLOW_SETTINGS"]
    with open(path) as handle:
        return json.load(handle)


def tcl_word(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(k)} {tcl_word(v)}" for k, v in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(v) for v in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if text and re.fullmatch(r"[A-Za-z0-9_.:*?/+-]+", text):
        return text
    return "{" + text + "}"


def port_spec(spec):
    """Split 'name[a:b]' into the name pattern and an optional bit range"""
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", spec)
    if match:
        return match.group(1), int(match.group(2)), int(match.group(3))
    return spec, None, None


def bit_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


if __name__ == "__main__":
    print(tcl_word(load(sys.argv[1]))[1:-1])
