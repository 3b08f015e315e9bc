"""Rewrite a stage's stamp only when the content of its inputs changes, so make reruns on content, not dates."""
import hashlib
import sys


def main():
    stamp = sys.argv[1]
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        digest.update(item.encode() + b"\0")
        if item.startswith("setting:"):
            continue
        with open(item, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
    text = "# written by flow/stamp.py\n" + digest.hexdigest() + "\n"
    try:
        with open(stamp) as old:
            if old.read() == text:
                return
    except FileNotFoundError:
        pass
    with open(stamp, "w") as new:
        new.write(text)


if __name__ == "__main__":
    main()
