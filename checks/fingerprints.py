#!/usr/bin/env python3
"""Fingerprints of a build: tools, processor, each stage's results and the logs' key lines.

Two builds of one commit are compared stage by stage with this file: the first stage whose
result differs is where they part (doc/plan.rst, "Repeatability"). Writes one line a fact:

    tool <name> <sha256 of the binary, first 16>   (and the version line where one is printed)
    cpu <field> <value>
    file <path under build/> <sha256, first 16> <bytes>
    log <path under build/> <line>

Results are the flow's stage files (*.odb, *.v, *.gds, *.spef, *.sdc, *.lib, *.lef) under the
levels' ORFS results folders, and the copies that the Makefile keeps; logs are read for global
placement's last iteration, detailed placement's HPWL, the routed vias, the resizer's inserted
buffers and the ECO rounds' swaps. A folder that is missing is written as such. Folders and
files are walked in name order, so two builds' files compare line by line with diff.
"""
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

RESULT_SUFFIXES = ('.odb', '.v', '.gds', '.spef', '.sdc', '.lib', '.lef')
LOG_PATTERNS = [
    re.compile(r'\[INFO GPL-0101\].*'),
    re.compile(r'\[INFO DPL-0022\] HPWL after.*'),
    re.compile(r'Total number of vias.*', re.I),
    re.compile(r'\[INFO DRT-0198\].*'),
    re.compile(r'\[INFO RSZ-00(27|28|38|43|46|47)\].*'),
    re.compile(r'eco: \d+ cells swapped.*'),
    re.compile(r'\[INFO CTS-0018\].*'),
]
TOOLS = ['openroad.bin', 'openroad', 'yosys', 'yosys-abc', 'klayout', 'signoff', 'sta']


def sha(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()[:16]


def tool_lines():
    lines = []
    for name in TOOLS:
        path = shutil.which(name)
        if path is None:
            lines.append(f'tool {name} missing')
            continue
        lines.append(f'tool {name} {sha(os.path.realpath(path))} {os.path.realpath(path)}')
    for name, args in (('openroad', ['-version']), ('yosys', ['-V']), ('signoff', ['--version'])):
        path = shutil.which(name)
        if path is None:
            continue
        try:
            out = subprocess.run([path] + args, capture_output=True, text=True, timeout=60).stdout
        except (OSError, subprocess.TimeoutExpired) as error:
            out = f'failed: {error}'
        first = (out.strip().splitlines() or ['(no output)'])[0]
        lines.append(f'tool {name} version {first}')
    return lines


def cpu_lines():
    lines = []
    try:
        with open('/proc/cpuinfo') as handle:
            info = handle.read().split('\n\n')[0]
    except OSError as error:
        return [f'cpu unreadable {error}']
    fields = dict(line.split(':', 1) for line in info.splitlines() if ':' in line)
    fields = {key.strip(): value.strip() for key, value in fields.items()}
    lines.append(f"cpu model {fields.get('model name', 'unknown')}")
    flags = set(fields.get('flags', '').split())
    for flag in ('avx2', 'fma', 'avx512f'):
        lines.append(f"cpu {flag} {'yes' if flag in flags else 'no'}")
    lines.append(f'cpu count {os.cpu_count()}')
    return lines


def walk(root):
    for folder, dirs, files in os.walk(root):
        dirs.sort()
        for name in sorted(files):
            yield os.path.join(folder, name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--build', default='build', help='the build folder')
    parser.add_argument('--out', required=True, help='file to write')
    args = parser.parse_args()

    lines = tool_lines() + cpu_lines()
    folders = ['otoro_slice/results', 'otoro_slice/base', 'otoro_cgra/orfs/results',
               'otoro_cgra/base', 'otoro_cgra/narrow', 'otoro_cgra/abstract']
    for sub in folders:
        root = os.path.join(args.build, sub)
        if not os.path.isdir(root):
            lines.append(f'missing {sub}')
            continue
        for path in walk(root):
            if path.endswith(RESULT_SUFFIXES) or path.endswith('.lib.gz'):
                rel = os.path.relpath(path, args.build)
                lines.append(f'file {rel} {sha(path)} {os.path.getsize(path)}')
    for sub in ('otoro_slice/logs', 'otoro_cgra/orfs/logs'):
        root = os.path.join(args.build, sub)
        if not os.path.isdir(root):
            lines.append(f'missing {sub}')
            continue
        for path in walk(root):
            if not path.endswith('.log'):
                continue
            rel = os.path.relpath(path, args.build)
            last_gpl = None
            with open(path, errors='replace') as handle:
                for line in handle:
                    line = line.rstrip('\n')
                    for pattern in LOG_PATTERNS:
                        match = pattern.search(line)
                        if not match:
                            continue
                        if match.group(0).startswith('[INFO GPL-0101]'):
                            last_gpl = match.group(0)
                        else:
                            lines.append(f'log {rel} {match.group(0).strip()}')
                        break
            if last_gpl:
                lines.append(f'log {rel} last {last_gpl.strip()}')
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    files = sum(1 for line in lines if line.startswith('file '))
    print(f'fingerprints: {files} files, {len(lines)} lines in {args.out}')
    return 0 if files else 1


if __name__ == '__main__':
    sys.exit(main())
