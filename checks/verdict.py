import sys


def line(name, value, limit, passed):
    print(f"CHECK {name} {value} {limit} {'PASS' if passed else 'FAIL'}")
    return passed


def missing(names, limit, reason):
    for name in names:
        print(f"CHECK {name} none {limit} FAIL")
    print(reason, file=sys.stderr)
    sys.exit(1)


if __name__ == "__main__":
    # name:limit pairs of a check whose inputs could not be built
    for pair in sys.argv[1:]:
        name, limit = pair.split(":")
        print(f"CHECK {name} none {limit} FAIL")
    sys.exit(1)
