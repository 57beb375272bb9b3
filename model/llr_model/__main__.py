import argparse
import pathlib
import sys

from .cases import OUTPUTS

DEFAULT_FOLDER = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.llr_model")
    parser.add_argument("command", choices=("cases", "check"))
    parser.add_argument("--out", type=pathlib.Path, default=DEFAULT_FOLDER)
    arguments = parser.parse_args(argv)

    failed = False
    for name, (generate, check) in OUTPUTS.items():
        path = arguments.out / name
        if arguments.command == "cases":
            path.write_text(generate())
            print(f"wrote {path}")
            continue
        if not path.exists():
            print(f"{path}: missing")
            failed = True
            continue
        errors = check(path.read_text())
        for error in errors:
            print(f"{path}: {error}")
        failed |= bool(errors)
        print(f"{path}: {'FAIL' if errors else 'ok'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
