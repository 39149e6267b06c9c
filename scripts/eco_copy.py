#!/usr/bin/env python3
"""Copy of the repository with an ECO's patches applied or taken back, and its design description."""

import argparse
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SKIPPED = {".git", "build", "__pycache__", ".pytest_cache"}


def sources():
    for path in sorted(ROOT.rglob("*")):
        relative = path.relative_to(ROOT)
        if relative.parts[0] in SKIPPED or any(part in SKIPPED for part in relative.parts):
            continue
        if path.is_file() and not path.is_symlink():
            yield relative


def created_files(text):
    """Files that a git-style patch creates, and the patch without them."""
    sections = text.split("\ndiff --git ")
    kept, created = [sections[0]], []
    for section in sections[1:]:
        header = section.split("\n@@", 1)[0]
        if "\nnew file mode " in header and "\n--- /dev/null\n" in header:
            created.append(header.split("\n+++ b/", 1)[1].split("\n", 1)[0])
        else:
            kept.append(section)
    return created, "\ndiff --git ".join(kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder under the repository for the copy")
    parser.add_argument("--reverse", action="store_true",
                        help="take back patches that the repository already holds, last first")
    parser.add_argument("patches", nargs="+", help="patches for patch -p1, in the order they apply forward")
    args = parser.parse_args()
    direction = ["--reverse"] if args.reverse else ["--forward"]
    patches = list(reversed(args.patches)) if args.reverse else args.patches

    if Path(args.out).is_absolute():
        parser.error("--out is a folder relative to the repository's root")
    out = ROOT / args.out
    copy = out / "src"
    files = list(sources())
    digest = hashlib.sha256()
    for relative in files:
        digest.update(str(relative).encode() + b"\0" + (ROOT / relative).read_bytes() + b"\0")
    digest.update(direction[0].encode() + b"\0")
    for patch in patches:
        digest.update(patch.encode() + b"\0" + (ROOT / patch).read_bytes() + b"\0")
    stamp = out / "inputs.sha256"

    # A copy is made again only when a file or a patch has changed, so that the stages behind it
    # see new dates only then
    if stamp.exists() and stamp.read_text().strip() == digest.hexdigest() and (out / "design.json").exists():
        print(f"eco copy: {args.out} is up to date")
        return 0

    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for relative in files:
        target = copy / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / relative, target)
    for patch in patches:
        # A file that the patch created is taken back by removing it, so that the repository's copy
        # may change after the patch without stopping the reversal
        text = (ROOT / patch).read_text()
        if args.reverse:
            created, text = created_files(text)
            for name in created:
                (copy / name).unlink(missing_ok=True)
                print(f"removed {name}")
        # patch --batch applies a hunk the other way when it finds it already applied ("Unreversed
        # patch detected! Ignoring -R.") and still succeeds, and fuzz lets a hunk land beside
        # changed lines; either would make a copy that is not the release, so both fail here
        result = subprocess.run(["patch", "-p1", "--batch", "--fuzz=0", *direction, "--no-backup-if-mismatch", "-d", str(copy)],
                                input=text, capture_output=True, text=True)
        print(result.stdout, end="")
        if "nreversed patch detected" in result.stdout or "eversed (or previously applied)" in result.stdout:
            print(f"eco copy: {patch} is found applied the other way", file=sys.stderr)
            return 1
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            print(f"eco copy: {patch} does not {'come off' if args.reverse else 'apply'}", file=sys.stderr)
            return 1

    # Sign-off reads a design's paths from the repository's root
    prefix = Path(args.out) / "src"
    for path in sorted(copy.glob("design*.json")):
        design = json.loads(path.read_text())
        design["files"] = [str(prefix / name) for name in design["files"]]
        design["bench"]["files"] = [str(prefix / name) for name in design["bench"]["files"]]
        design["bench"]["data"] = [str(prefix / name) for name in design["bench"]["data"]]
        design["spec"] = str(prefix / design["spec"])
        design["model"] = str(prefix / design["model"])
        design["flow"]["config"] = str(prefix / design["flow"]["config"])
        design["flow"]["sdc"] = [str(prefix / name) for name in design["flow"]["sdc"]]
        (out / path.name).write_text(json.dumps(design, indent=2) + "\n")
    stamp.write_text(digest.hexdigest() + "\n")
    done = "without" if args.reverse else "with"
    print(f"eco copy: {args.out}/src {done} {', '.join(patches)}; design in {args.out}/design.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
