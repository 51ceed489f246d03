#!/usr/bin/env python3
import hashlib
import json
import os
import sys


def sources(paths):
    for path in paths:
        if os.path.isfile(path):
            yield path
            continue
        for folder, subfolders, names in os.walk(path):
            subfolders[:] = sorted(d for d in subfolders if d != '__pycache__')
            for name in sorted(names):
                if not name.endswith('.pyc'):
                    yield os.path.join(folder, name)


def main():
    record_path = sys.argv[1]
    try:
        with open(record_path) as handle:
            record = json.load(handle)
    except (OSError, ValueError):
        record = {}

    for path in sources(sys.argv[2:]):
        with open(path, 'rb') as handle:
            digest = hashlib.sha1(handle.read()).hexdigest()
        seen = record.get(path)
        if seen and seen['sha1'] == digest:
            if os.stat(path).st_mtime != seen['mtime']:
                os.utime(path, (seen['mtime'], seen['mtime']))
        else:
            record[path] = {'sha1': digest, 'mtime': os.stat(path).st_mtime}

    os.makedirs(os.path.dirname(record_path) or '.', exist_ok=True)
    with open(record_path + '.new', 'w') as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(record_path + '.new', record_path)


if __name__ == '__main__':
    main()
