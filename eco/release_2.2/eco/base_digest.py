import argparse
import hashlib
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("def_file")
    parser.add_argument("digest_file", nargs="?", default="eco/base.digest")
    arguments = parser.parse_args()

    found = digest(arguments.def_file)
    if arguments.action == "write":
        with open(arguments.digest_file, "w") as file:
            file.write("# Written by eco/base_digest.py from release 2.1's routed DEF (build/flow/fill.def).\n")
            file.write(f"{found}  fill.def\n")
        return 0

    expected = None
    with open(arguments.digest_file) as file:
        for line in file:
            if line.strip() and not line.startswith("#"):
                expected = line.split()[0]
    if expected is None:
        print(f"ECO base check: no digest in {arguments.digest_file}")
        return 1
    if found != expected:
        print(f"ECO base check: {arguments.def_file} is not release 2.1's routed DEF "
              f"(sha256 {found}, expected {expected})")
        return 1
    print(f"ECO base check: {arguments.def_file} is release 2.1's routed DEF (sha256 {found})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
