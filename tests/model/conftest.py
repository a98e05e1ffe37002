# Options of the model tests


def pytest_addoption(parser):
    parser.addoption("--track-cases", type=int, default=10,
                     help="random updates that the tracking program runs against model.tracking")
