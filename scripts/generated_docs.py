# ----------------------------------------------------------------
# generated_docs.py: tables, banners and sources of generated documents
# ----------------------------------------------------------------
import hashlib
import os
import subprocess

RULE = "-" * 64
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Files that the generators themselves write do not count as local changes
GENERATED = ("doc/lane_report.rst", "doc/east_pin_order.rst", "doc/east_pin_order.csv",
             "doc/integration_figures.rst", "handoff/")


def banner(name, description):
    return ["..", f"   {RULE}", f"   {name}: {description}", f"   {RULE}", ""]


def title(text, mark="="):
    return [mark * len(text), text, mark * len(text), ""]


def heading(text, mark="="):
    return [text, mark * len(text), ""]


def table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [len(cell) for cell in header]
    for row in rows:
        if len(row) != len(header):
            raise SystemExit(f"table row {row} has {len(row)} cells, expected {len(header)}")
        widths = [max(width, len(cell)) for width, cell in zip(widths, row)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def commit():
    def git(*arguments):
        return subprocess.run(["git", *arguments], cwd=ROOT, check=True,
                              capture_output=True, text=True).stdout
    head = git("rev-parse", "--short=7", "HEAD").strip()
    changed = []
    for line in git("status", "--porcelain", "--untracked-files=no").splitlines():
        path = line[3:]
        if not any(path == name or path.startswith(name) for name in GENERATED):
            changed.append(path)
    return head + (" with local changes" if changed else "")


def relative(path):
    # Paths are given from the project's root, where build/ may be a link
    if os.path.isabs(path):
        raise SystemExit(f"{path}: give paths from the project's root")
    return path


def file_digest(path, skip_prefix=None):
    if not os.path.isfile(path):
        raise SystemExit(f"missing file {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        if skip_prefix is None:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        else:
            for line in handle:
                if not line.startswith(skip_prefix):
                    digest.update(line)
    return digest.hexdigest()[:12]
