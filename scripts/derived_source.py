"""Steps that the derivatives' source scripts share: a fresh copy of release 1.1's patched sources,
the design file's paths moved to the copy, every bench run pointed at the derivative's case folder,
and the design file checked against the copy and written."""

import json
import pathlib
import shutil
import sys


class Derived:
    """One derivative's copy of the base sources. Every failure ends the script with its name."""

    def __init__(self, script, base, out, base_design):
        self.script = script
        self.root = pathlib.Path.cwd()
        self.base = pathlib.Path(self.below_root(base, "base"))
        self.out = pathlib.Path(self.below_root(out, "out"))
        self.base_design = base_design
        if not (self.base / "rtl").is_dir() or not (self.base / "tb").is_dir():
            self.fail(f"{self.base} has no rtl and tb folders")

    def fail(self, message):
        print(f"{self.script}: {message}", file=sys.stderr)
        sys.exit(1)

    def below_root(self, text, what):
        path = pathlib.PurePosixPath(text)
        if path.is_absolute() or ".." in path.parts:
            self.fail(f"{what} {text} must be a path below the project root")
        return path

    def case_folder(self, text):
        cases = self.below_root(text, "case folder")
        if not (self.root / cases).is_dir():
            self.fail(f"case folder {cases} is missing")
        return cases

    def fresh_copy(self):
        """The base's rtl and tb folders in an emptied output folder."""
        if self.out.exists():
            shutil.rmtree(self.out)
        self.out.mkdir(parents=True)
        shutil.copytree(self.base / "rtl", self.out / "rtl")
        shutil.copytree(self.base / "tb", self.out / "tb")

    def moved(self, path):
        prefix = self.base.as_posix() + "/"
        if not path.startswith(prefix):
            self.fail(f"{path} in {self.base_design} is not under {self.base}")
        return (self.out / path[len(prefix):]).as_posix()

    def read_design(self):
        """The base's design file with its own and its bench's paths moved to the copy."""
        design = json.loads(pathlib.Path(self.base_design).read_text())
        design["files"] = [self.moved(p) for p in design["files"]]
        design["inc"] = [self.moved(p) for p in design.get("inc", [])]
        bench = design.get("bench")
        if not bench or not bench.get("plusargs"):
            self.fail(f"{self.base_design} has no bench runs")
        bench["files"] = [self.moved(p) for p in bench["files"]]
        bench["inc"] = [self.moved(p) for p in bench.get("inc", [])]
        return design

    def bench_cases(self, design, cases):
        """Every bench run reads the case folder in place of tests/cases."""
        bench = design["bench"]
        if any("+cases=" in run for run in bench["plusargs"]):
            self.fail(f"{self.base_design} already names a case folder")
        bench["plusargs"] = [f"{run} +cases={cases.as_posix()}/" for run in bench["plusargs"]]
        bench["data"] = [cases.as_posix()]

    def write_design(self, design, target):
        """Checks that the design file lists every module of the copy and names no missing file,
        then writes it."""
        listed = set(design["files"])
        for path in sorted((self.out / "rtl").glob("*.sv")):
            if path.as_posix() not in listed:
                self.fail(f"{path} is in the copy but not in the design file")
        for path in design["files"] + design["bench"]["files"] + [design["spec"], design["model"]]:
            if not (self.root / path).is_file():
                self.fail(f"the design file names {path}, which is missing")
        target = pathlib.Path(target)
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(json.dumps(design, indent=2) + "\n")
        return target
