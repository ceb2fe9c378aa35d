"""Lists every file of build/ and of the checkout with its hash, runs make -n on the given
targets, lists again, and fails on any difference."""
import argparse
import hashlib
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# LISTING
def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def walk(top, skip):
    """Every entry under top, without following links below it: (kind, path, link target)."""
    entries = []
    for root, dirs, files in os.walk(top):
        dirs[:] = [d for d in dirs if os.path.join(root, d) not in skip]
        for name in dirs + files:
            path = os.path.join(root, name)
            if path in skip:
                continue
            if os.path.islink(path):
                entries.append(('l', path, os.readlink(path)))
                if name in dirs:
                    dirs.remove(name)
            elif os.path.isdir(path):
                entries.append(('d', path, ''))
            else:
                entries.append(('f', path, ''))
    return entries


def listing(checkout, build, skip):
    # build/ through its link, the checkout around it
    entries = walk(build + '/', skip) + walk(checkout, skip | {os.path.join(checkout, 'build')})
    entries.append(('l', os.path.join(checkout, 'build'), os.readlink(build)) if os.path.islink(build)
                   else ('d', os.path.join(checkout, 'build'), ''))
    files = [path for kind, path, _ in entries if kind == 'f']
    with ThreadPoolExecutor(8) as pool:
        hashes = dict(zip(files, pool.map(sha256, files)))
    return {path: (kind, hashes.get(path, target)) for kind, path, target in entries}


def stamps(build):
    found = []
    for root, _, files in os.walk(build + '/'):
        for name in files:
            path = os.path.join(root, name)
            if name == '.stamp' or os.path.dirname(path) == os.path.join(build, 'stamps'):
                found.append(path)
    return found


def write_listing(entries, path):
    with open(path, 'w') as handle:
        for name in sorted(entries):
            kind, value = entries[name]
            handle.write(f'{kind} {value} {name}\n')


# CHECK
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True, help='folder for listings and make logs, left out of both')
    parser.add_argument('--stage', help='stage command given to make as STAGE')
    parser.add_argument('--stale', help='stamp set to a wrong hash for the run; every stamp is put back after it')
    parser.add_argument('targets', nargs='+')
    args = parser.parse_args()

    checkout = '.'
    build = 'build'
    if not os.path.isdir(build) or not os.listdir(build):
        print('dry-run-check: FAIL, build/ is missing or empty, so there is no built tree to check')
        return 1
    os.makedirs(args.out, exist_ok=True)
    skip = {os.path.normpath(args.out)}

    # STALE STAMP
    # A stage script that writes under -n may write any stamp after the stale one, so every stamp
    # of build/ is kept and put back, and a stamp or an empty folder that was not there is removed.
    saved, folders = {}, set()
    if args.stale:
        saved = {path: open(path).read() for path in stamps(build)}
        folders = {root for root, _, _ in os.walk(build + '/')}
        os.makedirs(os.path.dirname(args.stale), exist_ok=True)
        with open(args.stale, 'w') as handle:
            handle.write('stale\n')
    try:
        before = listing(checkout, build, skip)
        write_listing(before, os.path.join(args.out, 'before.txt'))
        env = {k: v for k, v in os.environ.items() if k not in ('MAKEFLAGS', 'MFLAGS', 'MAKELEVEL', 'MAKEOVERRIDES')}
        for target in args.targets:
            command = ['make', '-n', target] + ([f'STAGE={args.stage}'] if args.stage else [])
            log = os.path.join(args.out, f'make_n_{target}.log')
            with open(log, 'w') as handle:
                code = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
            print(f'dry-run-check: {" ".join(command)}: exit {code}, {log}')
            if code != 0:
                print(f'dry-run-check: FAIL, make -n {target} ended with {code}')
                return 1
        after = listing(checkout, build, skip)
        write_listing(after, os.path.join(args.out, 'after.txt'))
    finally:
        if args.stale:
            for path in stamps(build):
                if path not in saved:
                    os.remove(path)
            for root in sorted({root for root, _, _ in os.walk(build + '/')} - folders, key=len, reverse=True):
                if not os.listdir(root):
                    os.rmdir(root)
            for path, text in saved.items():
                with open(path, 'w') as handle:
                    handle.write(text)

    # DIFFERENCES
    changed = sorted(p for p in before.keys() & after.keys() if before[p] != after[p])
    added = sorted(after.keys() - before.keys())
    removed = sorted(before.keys() - after.keys())
    files = sum(1 for kind, _ in before.values() if kind == 'f')
    for label, names in (('changed', changed), ('new', added), ('gone', removed)):
        for name in names[:20]:
            print(f'dry-run-check: {label} {name}')
    if changed or added or removed:
        print(f'dry-run-check: FAIL, {len(changed)} changed, {len(added)} new, {len(removed)} gone '
              f'after make -n {" ".join(args.targets)}')
        return 1
    print(f'dry-run-check: PASS, {len(before)} entries ({files} files) unchanged after make -n '
          f'{" ".join(args.targets)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
