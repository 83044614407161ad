#include <errno.h>
#include <fcntl.h>
#include <poll.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/socket.h>
#include <sys/un.h>
#include <time.h>
#include <unistd.h>

/* Verilator compiles this file as C++, while the DPI calls need C names. */
#ifdef __cplusplus
extern "C" {
#endif

#define BOARDS 2
#define BUFFER_BYTES (1 << 20)

enum { UNUSED, LISTENING, CONNECTED, CLOSED };

struct host_port {
  int state;
  int listener;
  int stream;
  char path[sizeof(((struct sockaddr_un *)0)->sun_path)];
  unsigned char in[BUFFER_BYTES];
  int in_bytes;
  int record_bytes;   /* length of the record at the front of in, type byte included, or 0 */
  unsigned char out[BUFFER_BYTES];
  int out_bytes;
  char error[200];
};

static struct host_port ports[BOARDS];

static double now_seconds(void)
{
  struct timespec t;
  clock_gettime(CLOCK_MONOTONIC, &t);
  return t.tv_sec + t.tv_nsec * 1e-9;
}

double host_socket_seconds(void)
{
  return now_seconds();
}

static void close_port(struct host_port *port, int state)
{
  if (port->state == CONNECTED && port->stream >= 0)
    close(port->stream);
  port->stream = -1;
  port->state = state;
}

int host_socket_listen(int board, const char *path)
{
  struct host_port *port = &ports[board];
  struct sockaddr_un address;

  port->stream = -1;
  port->listener = -1;
  if (strlen(path) >= sizeof(address.sun_path)) {
    snprintf(port->error, sizeof(port->error), "socket path of %zu bytes, the limit is %zu", strlen(path),
             sizeof(address.sun_path) - 1);
    return -1;
  }
  memset(&address, 0, sizeof(address));
  address.sun_family = AF_UNIX;
  strcpy(address.sun_path, path);
  strcpy(port->path, path);
  unlink(path);
  port->listener = socket(AF_UNIX, SOCK_STREAM, 0);
  if (port->listener < 0 || bind(port->listener, (struct sockaddr *)&address, sizeof(address)) != 0 ||
      listen(port->listener, 1) != 0) {
    snprintf(port->error, sizeof(port->error), "cannot serve %s: %s", path, strerror(errno));
    return -1;
  }
  fcntl(port->listener, F_SETFL, O_NONBLOCK);
  port->state = LISTENING;
  return 0;
}

const char *host_socket_error(int board)
{
  return ports[board].error;
}

int host_socket_state(int board)
{
  return ports[board].state;
}

/* A record is complete once its 2-byte length and that many bytes are in. */
static void find_record(struct host_port *port)
{
  int length;
  if (port->record_bytes || port->in_bytes < 2)
    return;
  length = port->in[0] | port->in[1] << 8;
  if (length == 0) {
    snprintf(port->error, sizeof(port->error), "record of length 0");
    close_port(port, CLOSED);
    return;
  }
  if (port->in_bytes >= 2 + length)
    port->record_bytes = length;
}

static void take_input(struct host_port *port)
{
  ssize_t got;
  if (port->state == LISTENING) {
    int stream = accept(port->listener, NULL, NULL);
    if (stream < 0)
      return;
    port->stream = stream;
    port->state = CONNECTED;
    close(port->listener);
    port->listener = -1;
    unlink(port->path);
  }
  if (port->state != CONNECTED || port->in_bytes == BUFFER_BYTES)
    return;
  got = recv(port->stream, port->in + port->in_bytes, BUFFER_BYTES - port->in_bytes, MSG_DONTWAIT);
  if (got > 0)
    port->in_bytes += got;
  else if (got == 0 || (errno != EAGAIN && errno != EWOULDBLOCK && errno != EINTR)) {
    if (!port->error[0])
      snprintf(port->error, sizeof(port->error), "%s", got == 0 ? "connection closed" : strerror(errno));
    close_port(port, CLOSED);
  }
  find_record(port);
}

/* Takes what has arrived on every socket, waiting up to timeout_ms for anything to arrive when
 * no record is complete. Returns how many boards have a complete record. */
int host_socket_poll(int timeout_ms)
{
  struct pollfd fds[BOARDS];
  int ready = 0;

  for (int b = 0; b < BOARDS; b++) {
    struct host_port *port = &ports[b];
    fds[b].fd = port->state == LISTENING ? port->listener : port->state == CONNECTED ? port->stream : -1;
    fds[b].events = POLLIN;
    fds[b].revents = 0;
    if (port->record_bytes)
      timeout_ms = 0;
  }
  if (poll(fds, BOARDS, timeout_ms) > 0)
    for (int b = 0; b < BOARDS; b++)
      if (fds[b].revents)
        take_input(&ports[b]);
  for (int b = 0; b < BOARDS; b++) {
    find_record(&ports[b]);
    if (ports[b].record_bytes)
      ready++;
  }
  return ready;
}

/* The record at the front: its length with the type byte, or 0 when none is complete. */
int host_socket_record(int board)
{
  return ports[board].record_bytes;
}

int host_socket_pending(int board)
{
  return ports[board].in_bytes;
}

int host_socket_byte(int board, int index)
{
  struct host_port *port = &ports[board];
  if (index < 0 || index >= port->record_bytes)
    return -1;
  return port->in[2 + index];
}

void host_socket_next(int board)
{
  struct host_port *port = &ports[board];
  int used = 2 + port->record_bytes;
  if (!port->record_bytes)
    return;
  memmove(port->in, port->in + used, port->in_bytes - used);
  port->in_bytes -= used;
  port->record_bytes = 0;
  find_record(port);
}

/* Answers are built a byte at a time and sent as one record. */
void host_socket_put(int board, int value)
{
  struct host_port *port = &ports[board];
  if (port->out_bytes == 0)
    port->out_bytes = 2;
  if (port->out_bytes < BUFFER_BYTES)
    port->out[port->out_bytes++] = (unsigned char)value;
}

int host_socket_send(int board)
{
  struct host_port *port = &ports[board];
  int length = port->out_bytes - 2;
  int sent = 0;

  port->out_bytes = 0;
  if (length <= 0 || length > 0xFFFF)
    return -1;
  port->out[0] = length & 0xFF;
  port->out[1] = length >> 8;
  if (port->state != CONNECTED)
    return -1;
  while (sent < length + 2) {
    ssize_t done = send(port->stream, port->out + sent, length + 2 - sent, MSG_NOSIGNAL);
    if (done < 0 && errno == EINTR)
      continue;
    if (done <= 0) {
      snprintf(port->error, sizeof(port->error), "answer not sent: %s", strerror(errno));
      close_port(port, CLOSED);
      return -1;
    }
    sent += done;
  }
  return 0;
}

void host_socket_close(int board)
{
  struct host_port *port = &ports[board];
  if (port->state == UNUSED)
    return;
  close_port(port, CLOSED);
  port->in_bytes = 0;
  port->record_bytes = 0;
  if (port->listener >= 0) {
    close(port->listener);
    port->listener = -1;
    unlink(port->path);
  }
}

#ifdef __cplusplus
}
#endif
