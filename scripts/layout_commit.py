#!/usr/bin/env python3
"""Names the commit of the layout, the last commit that changed one of its inputs.

The inputs are given as paths on the command line (LAYOUT_INPUTS in
scripts/checks.mk). With --page the page is read instead, and every commit it
names must be the layout's.
"""

import argparse
import re
import subprocess
import sys

COMMIT = re.compile(r"\bcommit\s+([0-9a-f]{7,40})\b")


class CommitError(Exception):
    pass


def git(*arguments):
    try:
        result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    except OSError as error:
        raise CommitError(f"git cannot run: {error.strerror}")
    if result.returncode:
        raise CommitError(f"git {arguments[0]} failed: {result.stderr.strip()}")
    return result.stdout


def layout_commit(paths):
    names = git("log", "-1", "--format=%H %h", "--", *paths).split()
    if not names:
        raise CommitError("no commit changed the layout's inputs")
    return names


def uncommitted(paths):
    return [line[3:] for line in git("status", "--porcelain", "--untracked-files=all", "--", *paths).splitlines()]


def page_commits(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CommitError(f"{path}: {error.strerror}")
    commits = COMMIT.findall(text)
    if not commits:
        raise CommitError(f"{path} names no commit")
    return commits


def check_page(page, paths):
    # The page is read first, so that a page without a commit fails for that
    # reason on any checkout.
    named = page_commits(page)
    commit, short = layout_commit(paths)
    failures = [f"{page} names commit {name}, and the layout is that of commit {short}"
                for name in sorted(set(named)) if not commit.startswith(name)]
    changed = uncommitted(paths)
    if changed:
        failures.append(f"the layout's inputs have uncommitted changes: {' '.join(changed)}")
    return short, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--page", help="a page that must name the layout's commit")
    parser.add_argument("inputs", nargs="+", help="files and folders that the flow reads")
    arguments = parser.parse_args()

    try:
        if arguments.page:
            commit, failures = check_page(arguments.page, arguments.inputs)
            for failure in failures:
                print(f"layout_commit: FAIL {failure}")
            if failures:
                return 1
            print(f"layout_commit: PASS {arguments.page} names the layout's commit {commit}")
            return 0
        changed = uncommitted(arguments.inputs)
        if changed:
            raise CommitError(f"the layout's inputs have uncommitted changes: {' '.join(changed)}")
        print(layout_commit(arguments.inputs)[1])
    except CommitError as error:
        print(f"layout_commit: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
