#!/usr/bin/env python3

import argparse
import re
import sys


def read_chains(path):
    positions = {}
    with open(path) as table:
        next(table)
        for line in table:
            chain, position, _group, instance = line.rstrip("\n").split("\t")
            positions[(int(chain), int(position))] = instance.replace("\\[", "[").replace("\\]", "]")
    return positions


def instance_name(reference, positions):
    # "@5:300" is the register at position 300 of chain 5.
    match = re.fullmatch(r"@(\d+):(\d+)", reference)
    if not match:
        return reference
    key = (int(match.group(1)), int(match.group(2)))
    if key not in positions:
        sys.exit(f"no position {key[1]} in chain {key[0]}")
    return positions[key]


def matching_instances(text, reference):
    # "~REGEX" is every instance whose name, without its escape, matches REGEX.
    pattern = re.compile(reference[1:])
    names = []
    for match in re.finditer(r"\n\s*\w+\s+\\?([^\s(]+)\s*\(", text):
        if pattern.fullmatch(match.group(1)):
            names.append(match.group(1))
    if not names:
        sys.exit(f"no instance matches {reference[1:]}")
    return names


def find_instance(text, name):
    # A name ending in "$*" is a register by its RTL name, whatever cell
    # suffix synthesis gave it, so only flip-flop and latch cells match it: the
    # tie cell of a register's unused reset takes the register's name with a
    # number appended. Escaped names end with a space, plain ones may not.
    master = r"\w+"
    if name.endswith("$*"):
        patterns = [re.escape("\\" + name[:-1]) + r"\S*\s"]
        master = r"sg13g2_(?:s?df|dl)\w*"
    else:
        patterns = [re.escape(written) for written in ("\\" + name + " ", name + " ")]
    for pattern in patterns:
        matches = list(re.finditer(r"\n\s*" + master + r"\s+" + pattern + r"\s*\(", text))
        if len(matches) > 1:
            sys.exit(f"instance {name} is ambiguous")
        if matches:
            end = text.index(");", matches[0].end())
            return matches[0].start(), end
    sys.exit(f"instance {name} not found")


def pin_net(text, span, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[span[0]:span[1]])
    if not match:
        sys.exit(f"pin {pin} not found")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    positions = read_chains(args.chains)

    # EDITS
    # Each row names an instance, one of its pins, and what the pin is to be
    # connected to: a constant, or another instance's pin as INSTANCE/PIN.
    count = 0
    with open(args.edits) as edits:
        for line in edits:
            if not line.strip() or line.startswith("#") or line.startswith("instance\t"):
                continue
            reference, pin, source = line.split()
            if re.fullmatch(r"1'b[01]", source):
                net = source
            else:
                source_reference, source_pin = source.rsplit("/", 1)
                source_span = find_instance(text, instance_name(source_reference, positions))
                net = pin_net(text, source_span, source_pin).group(1)
            if reference.startswith("~"):
                names = matching_instances(text, reference)
            else:
                names = [instance_name(reference, positions)]
            for name in names:
                span = find_instance(text, name)
                match = pin_net(text, span, pin)
                start = span[0] + match.start(1)
                end = span[0] + match.end(1)
                print(f"{name} {pin}: {match.group(1).strip()} -> {net.strip()}")
                text = text[:start] + net + text[end:]
                count += 1

    if count == 0:
        sys.exit("no edits")
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
