import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")


def main():
    command = sys.argv[1] if len(sys.argv) > 1 else "help"
    if command == "gains":
        from .gains import main as run
        run()
    elif command == "detector":
        from .detector import main as run
        run()
    elif command == "long":
        from .long import main as run
        run(quick="--quick" in sys.argv)
    elif command == "loop":
        from .loop import main as run
        if len(sys.argv) > 2:
            run(int(sys.argv[2], 16))
        else:
            run()
    elif command == "edges":
        from .loop import edges
        edges()
    elif command == "loss":
        from .loss import main as run
        run()
    elif command == "sweep":
        from .sweep import main as run
        return run(sys.argv[2:])
    elif command == "table":
        from .interpolator import main as run
        run()
    elif command == "isi":
        from .interpolator import isi_main as run
        run()
    elif command == "bound":
        from .bound import main as run
        run()
    elif command == "vectors":
        sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
        import generate
        generate.main()
    else:
        print("usage: python3 -m model gains | detector | long [--quick] | loop [LOOP_GAIN] | edges | loss | sweep [patterns=..] [seeds=..] [gains=..] [grid=..] | table | isi | bound | vectors")
        return 1
    return 0


sys.exit(main())
