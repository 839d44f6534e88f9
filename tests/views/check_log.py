#!/usr/bin/env python3
"""Judges the logs of layout and timing sessions: exit status, errors, warnings, closing line."""

import os
import re
import sys

from viewlib import CheckError, read_settings


def main(settings_path, marker, logs):
    settings = read_settings(settings_path)
    release = settings['release'][0][0]
    allowed = []
    warnings_path = os.environ.get('TRIAL_ALLOWED_WARNINGS')
    if not warnings_path:
        raise CheckError('TRIAL_ALLOWED_WARNINGS names no list of expected warnings')
    try:
        warning_lines = open(warnings_path).read().splitlines()
    except OSError as error:
        raise CheckError(f'{warnings_path}: {error}')
    for line in warning_lines:
        if not line.strip() or line.startswith('#'):
            continue
        words = line.split()
        if len(words) < 3:
            raise CheckError(f'{warnings_path}: cannot read "{line}"')
        if words[0] in ('*', release):
            allowed.append((words[1], ' '.join(words[2:])))
    faults, seen = [], []
    for path in logs:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f'{path}: {error}')
        lines = text.splitlines()
        if marker not in text:
            faults.append(f'{path}: no "{marker}" line')

        # tools/views.mk ends every log with the session's exit status
        status = [line for line in lines if line.startswith('session exit ')]
        if status != ['session exit 0']:
            faults.append(f'{path}: {status[-1] if status else "no session exit line"}')

        for line in lines:
            if line.startswith('session exit '):
                continue
            if re.search(r'\b(ERROR|Error)\b', line) or re.search(r'\bFAIL\b', line):
                faults.append(f'{path}: {line.strip()[:200]}')
            elif re.search(r'warning', line, re.I):
                code = re.search(r'\[WARNING ([\w-]+)\]', line)
                code = code.group(1) if code else ''
                if any(code == c and fragment in line for c, fragment in allowed):
                    seen.append(f'{path}: {line.strip()[:200]}')
                else:
                    faults.append(f'{path}: unexpected warning: {line.strip()[:200]}')
    for line in seen:
        print(f'KNOWN {line}')
    for line in faults:
        print(f'FAIL {line}')
    print(f'{len(logs)} logs, {len(seen)} known warnings, {len(faults)} faults')
    return 1 if faults else 0


if __name__ == '__main__':
    if len(sys.argv) < 4:
        print('FAIL usage: check_log.py SETTINGS MARKER LOG...')
        sys.exit(2)
    try:
        sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))
    except CheckError as error:
        print(f'FAIL cannot check: {error}')
        sys.exit(2)
