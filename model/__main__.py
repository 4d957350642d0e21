"""Hasp-FEC reference model.

python3 -m model generate [--out tests/cases] [case ...]   write the testbench cases
python3 -m model figures                                   print the LDPC and trellis throughput figures
python3 -m model.selftest                                  quick self-tests
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)
    generate = commands.add_parser("generate", help="write tests/cases")
    generate.add_argument("--out", default="tests/cases")
    generate.add_argument("cases", nargs="*")
    commands.add_parser("figures", help="LDPC and trellis throughput figures of the timing models")
    arguments = parser.parse_args()

    if arguments.command == "generate":
        from .cases import generate as write_cases
        write_cases(arguments.out, arguments.cases or None)
    else:
        from .figures import main as figures
        from .trellis_timing import main as trellis
        figures()
        print()
        trellis()
    return 0


if __name__ == "__main__":
    sys.exit(main())
