#!/usr/bin/env python3
"""Print the four candidate rows of a session key under the default secrets."""

import argparse

from ste_model import DEFAULT_SECRETS, toeplitz_row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("key", help="112-bit key in hexadecimal (zone, protocol, ports, addresses)")
    arguments = parser.parse_args()
    key = int(arguments.key, 16)
    if key >> 112:
        parser.error("key is wider than 112 bits")
    for way, secret in enumerate(DEFAULT_SECRETS):
        print(f"way {way} row {toeplitz_row(key, secret):3d} (0x{toeplitz_row(key, secret):02x})")


if __name__ == "__main__":
    main()
